run,commit,stage,wns_ps,tns_ns,hold_ps,overflow_tracks,drc,cell_area_um2,note
synthesis-1,c7088b1,synthesis,-118,,,,,18659,estimate by the synthesizer; 104280 cells
placement-1,c7088b1,detailed placement,-80,-16.5,,4829,,21057,ideal clocks at SS; trial global route over adjusted capacity
bench-1,e84ae4b,testbench,,,,,,,10 runs pass; 32.00 bytes per cycle
mutants-1,d18b843,mutants and coverage,,,,,,,27/30 and 17/20 caught; lines 98.7% branches 97.9%
