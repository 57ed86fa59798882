# texel_valid loses its output delay
unset_output_delay -clock gpu_clk [get_ports texel_valid]
