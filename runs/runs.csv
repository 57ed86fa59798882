run,commit,stage,sort_entries,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth64,930c08f,synthesis,64,71156,4,,,,,17294.8,slack by the synthesis layout estimate
place64,930c08f,detail_place,64,77507,-22.3,-234,,0,,19292,first placement; netlist of the RTL before the core's timing fixes
place64b,855bc19,detail_place,64,77941,34.9,0,,,,19333,placed after the core's timing fixes
synth48,930c08f,synthesis,48,68328,5,,,,,16812.3,slack by the synthesis layout estimate
synth32,930c08f,synthesis,32,65923,2,,,,,16419.9,slack by the synthesis layout estimate
full32,34a50a9,signoff,32,72341,met,0,met,0,0,,first full pass; ir 10.6%; crossings and structure lists incomplete; 79 unbuffered ports
full_b2,1a0b0b0,signoff,32,77579,-2.07,-2.64,7.6,0,0,12206,ir 10.6% VDD and 9.5% VSS; TT clock slew 88 ps on 128 pins; 23 checks passed
eco_b2,ebb6743,eco,32,,31.6,0,10.1,,0,,router's timer on sign-off parasitics after the 35 ps setup margin; 260 cells changed
grid_1f69f48,1f69f48,signoff,32,75904,42.8,0,10.1,1,0,12126.7,partial sign-off (slack electrical clocks power ir) routed on eight threads; ir 1.01% VDD and 0.94% VSS; TT clock slew 59.9 ps
leaves_e4ee9e6,e4ee9e6,signoff,32,75904,51.6,0,9.2,1,0,12126.7,partial sign-off (slack electrical clocks); TT clock slew 42.8 ps; skew 41 ps
release_9acb06c,9acb06c,signoff,32,75904,51.6,0,9.2,1,0,12126.7,release run from a clean checkout; SIGNOFF OPEN with 27 passed; open: workload 887 quads per 1000 cycles
synth_13a075f,13a075f,synthesis,32,101056,5,,,,,21284.9,16 line buffers and 64 wait entries; slack by the synthesis layout estimate; area with the macros
route_13a075f,13a075f,final,32,115526,34.1,0,5.0,5,0,,router's timer; outline of 637 rows
synth_3f3e14d,3f3e14d,synthesis,32,108313,1,,,,,22366.4,20 line buffers; slack by the synthesis layout estimate; area with the macros
route_3f3e14d,3f3e14d,final,32,124401,52.5,0,7.9,5,0,,router's timer; outline of 653 rows
partial_3f3e14d,3f3e14d,signoff,32,124401,60.2,0,4.3,5,0,,partial sign-off (slack electrical clocks) of the routed block
release_10bcbe1,10bcbe1,signoff,32,124696,60.2,0,4.3,5,0,19201.1,release run from a clean checkout; SIGNOFF FAIL with 25 passed; failed: mutants 73.3%; rtl and ir errors (reader stopped for memory; feed points of the old outline)
signoff_8941bcd,8941bcd,signoff,32,124696,60.2,0,4.3,5,0,19201.1,sign-off run with the recent order; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); rtl passed; same routed DEF as the release run
synth_2c95cbc,2c95cbc,synthesis,32,109681,-145,,,,,22546.9,tag stall and tag age hold; slack by the synthesis layout estimate; area with the macros
route_2c95cbc,2c95cbc,final,32,126371,41.9,0,6.5,17,0,19420.3,router's timer; ECO with stale sign-off parasitics first (-562.9 ps before and 5537 cells changed) then with its own extraction (nothing repaired); outline kept at 653 rows
signoff_e768a31,e768a31,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run with the tag rules; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 95% (tag age hold flag survives); rtl passed
signoff_4f8e449,4f8e449,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run from a clean clone on a new machine with the counter clear and line store wait steps; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 100%; layout figures equal to those of e768a31
signoff_32840ee,32840ee,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run from a clean clone with the register timing steps; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 100%; layout figures equal to those of e768a31
signoff_d9ee917,d9ee917,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run from a clean clone with the INVALIDATE step after a gpu_clk reset; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 100%; layout figures equal to those of e768a31
signoff_8053cfc,8053cfc,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run from a clean clone on a rebuilt machine with the later-window bench; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 100%; layout figures equal to those of e768a31
signoff_fe55412,fe55412,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run with the bench that drops its L1 request logs in later windows; SIGNOFF OPEN with 27 passed; open: mutants 83.3% (25 of 30); control 100%; layout figures equal to those of e768a31
signoff_3526d77,3526d77,signoff,32,126371,39.0,0,6.3,17,0,19420.3,sign-off run with the kept-buffer rounds in test=directed; SIGNOFF PASS with 28 passed; mutants 93.3% (28 of 30); control 100%; layout figures equal to those of e768a31
signoff_b143c70,b143c70,signoff,32,129190,38.2,0,9.8,,0,19743.9,sign-off run from a clean clone with the one-block-per-cycle decoder, no buffers-full hold and register writes by byte lane; SIGNOFF PASS with 28 passed; mutants 90% (27 of 30); control 100%; starting utilization 53.10% in the frozen outline
