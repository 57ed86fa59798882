run,commit,stage,sort_entries,cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
synth64,930c08f,synthesis,64,71156,4,,,,,17294.8,slack by the synthesis layout estimate
place64,930c08f,detail_place,64,77507,-22.3,-234,,0,,19292,first placement; netlist of the RTL before the core's timing fixes
place64b,855bc19,detail_place,64,77941,34.9,0,,,,19333,placed after the core's timing fixes
synth48,930c08f,synthesis,48,68328,5,,,,,16812.3,slack by the synthesis layout estimate
synth32,930c08f,synthesis,32,65923,2,,,,,16419.9,slack by the synthesis layout estimate
