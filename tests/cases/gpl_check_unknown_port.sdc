# one reset port is misspelled, so this hold exception reaches only gpu_rst_n
set_false_path -hold -from [get_ports {gpu_rst_n fabric_reset_n}]
