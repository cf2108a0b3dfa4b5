run,commit,stage,wns_ps,tns_ns,hold_ps,overflow_tracks,drc,cell_area_um2,note
synthesis-1,c7088b1,synthesis,-118,,,,,18659,estimate by the synthesizer; 104280 cells
placement-1,c7088b1,detailed placement,-80,-16.5,,4829,,21057,ideal clocks at SS; trial global route over adjusted capacity
bench-1,e84ae4b,testbench,,,,,,,10 runs pass; 32.00 bytes per cycle
mutants-1,d18b843,mutants and coverage,,,,,,,27/30 and 17/20 caught; lines 98.7% branches 97.9%
synthesis-2,6ffbe44,synthesis,-4,,,,,19296,estimate by the synthesizer; 103135 cells
function-2,96ff500,testbench mutants and coverage,,,,,,,11 runs pass; 32.00 bytes per cycle; mutants 29/30 and 19/20; lines and branches 100%
placement-2,6ffbe44,detailed placement,-34,,,,,,ideal clocks at SS; before the M5 to M8 stack change (working tree)
route-1,none (working tree before 17d8291),detailed route,1,0,10,,0,,first full pass; macro clocks on gated tree nets (equivalence failed at sign-off); single-mode repair
placement-3,6a899fd,detailed placement,-38,-0.90,,,,17335,ideal clocks at SS
route-2,6a899fd,detailed route,1,0,8,0,0,18410,router's own extraction; both modes at SS and FF; 1299 tracks over adjusted capacity at global route and none over real capacity
signoff-1,6a899fd,whole sign-off,8,0,5,,0,18252,SIGNOFF FAIL: ir 6.51% and 48 port buffers; slack drc lvs gatesim clocks pass; 244.8 mW
placement-4,4408827,detailed placement,1.5,0,,0,,21870,ideal clocks at SS after setup repair (-44.2 ps and TNS -0.95 ns before it); design area as the placer reports it (68%); trial global route 2605 tracks over adjusted capacity and none over real capacity
route-3,4408827,detailed route,0.3,0,9.4,0,0,18289,router's own extraction; both modes at SS and FF; 282 input port buffers (RVT)
check-3,4408827,sign-off checks grid routing electrical slack ir drc,-1.1,,9.0,,0,,slack fails at func SS on two endpoints behind the RVT port buffer of retry_ack_seq[1]; ir 1.66% VDD and 2.03% VSS; drc grid routing electrical pass
route-4,857afe0,detailed route,6.06,0,8.49,0,0,18303,router's own extraction; both modes at SS and FF; SLVT input port buffers; hold buffers 4.31% and SLVT 24.25%
check-6,857afe0,sign-off checks slack electrical,4.6,0,3.2,,,,slack 42 of 42 and electrical 13 of 13 pass on the route-4 layout
ci-6,857afe0,CI on a clean clone,4.6,0,3.2,,,18303,10 of 10 steps pass in 67 minutes at 4 layout threads beside other runs; routed checks 38 minutes
signoff-2,857afe0,whole sign-off,4.6,0,3.2,,0,18303,SIGNOFF PASS: 28 checks pass and 6 do not apply; ir 1.63% VDD and 2.23% VSS; 245.5 mW; own checks pass; 140 minutes at 4 jobs
ci-7,65bfa96,CI on a clean clone,,,,,,,9 of 10 steps; the routed checks failed when they and the equivalence step took each other's stamp file; 25 minutes
ci-8,2009c6f,CI on a clean clone,,,,,,18303,10 of 10 steps pass in 27 minutes at 8 layout threads; routed placement and grid checks only
ci-9,93ce4d8,CI on a clean clone,,,,,,18303,10 of 10 steps pass in 28 minutes at 8 layout threads; documents only changed since ci-8
clocks-ff-1,4672556,clock check,,,,,,,layout of route-4 (857afe0) with extracted wires; FF insertion 220.7 ps; skew 20.1 ps; macro offsets +36.3 to +52.7 ps; SS figures as in route-4; 6.5 minutes at 2 threads
faults-1,570c97d,sign-off faults check,,,,,,,11 of 11 faults fail their own check with the expected line and pass clean; views check has no fault; 988 s at 2 jobs
function-3,98e03ca,testbench mutants and coverage,,,,,,,12 runs pass with the drains run; mutants 29/30 and 19/20 (0 and 104 survive); lines and branches 100%; 909 s for mutants at 3 jobs
faults-2,15d151c,sign-off faults check,,,,,,,12 of 12 faults fail their own check with the expected line and pass clean (the views check's fault added); 920 s at 3 jobs
clone-1,e3e1e5f,whole sign-off on a clean clone (stopped),,,,,,,layout files equal to route-4 byte for byte but the GDS (dates in 1740 bytes); 12 checks passed and 3 not applicable before it was stopped for the release run
ci-10,6c4b9d5,CI on a clean clone,,,,,,18303,10 of 10 steps pass in 21 minutes at 8 layout threads beside the release sign-off run
signoff-3,6c4b9d5,whole sign-off with the release bars on a clean clone,4.6,0,3.2,,0,18302.9,SIGNOFF PASS 30 checks (frozen antenna rebuilt levels not applicable); faults 12 of 12; die 33686 um2; IR 1.63% VDD 2.23% VSS; 245.5 mW; all own checks pass; 146 minutes at 8 layout threads and 5 jobs
ci-11,122ea5a,CI on a clean clone,,,,,,18303,10 of 10 steps pass in 30 minutes at 8 layout threads; documents only changed since ci-10
capture-1,6149c99,scan capture timing analysis,7155.2,0,3.56,,,,release 1.0 layout unchanged; scan_clk at the 10 ns shift period; router extraction at SS and FF; 0 failing endpoints and an empty mask list; sign-off extraction reads hold +1.99 ps at FF (scan_in[9]); worst crossing hold +30.3 ps
eco-1,8c15961,STATUS clear ECO on the release 1.0 database,6.1,0,8.8,,,,161 logic cells added (bound 172) and 6 removed (bound 50); 0 base cells moved; 353 nets rerouted (0.26%); sign-off func SS setup and func FF hold with only frozen placement routing slack run; routing and shift FF not finished
ci-12,bb58aa7,CI on a clean clone,,,,,,,11 of 11 steps pass in 27 minutes at 8 layout threads beside the release 1.1 run; the ECO's lock and bench added
signoff-4,bb58aa7,release run of release 1.1 on a clean clone,6.1,0,1.2,,0,,sign-off command ended by the out-of-memory killer after 21 checks (a second sign-off session ran beside it); crossings and electrical fail; base rebuild equal to release 1.0; own checks pass but the ECO check (count report not built); 130 minutes
eco-2,7ff234c,ECO with the reset synchronizers as cone boundary,,,,,,,sign-off crossings frozen equiv structure pass
eco-3,7d88191,ECO with a port buffer for reg_addr[2],,,,,,,sign-off electrical crossings frozen equiv structure pass; own clock cell scan shift and views checks pass; 158 logic cells added (bound 164) and 6 removed (bound 46); 343 nets rerouted (0.26%)
ci-13,a091975,CI on a clean clone,,,,,,,11 of 11 steps pass in 20 minutes at 8 layout threads; the ECO mends and records since ci-12
views-2,cd865f2,timing model minimum period traced,,,,,,,685.59 ps on core_clk from the writer's own timing of pre1_next2[182] to pre2_loop_end[1] at -7.6 ps; models now state the signed-off period; views check fails one above it
signoff-5,c5e0bd2,recording run of the ECO configuration,5.0,0,1.4,,0,18318,29 checks pass; faults stops on two floorplan faults whose clean copy lacks the synthesis netlist; record fails on its own pending row; 16 figures recorded; own checks pass; 121 minutes
faults-1,e262cf3,faults check of the ECO configuration,,,,,,,16 of 16 planted faults caught after the floorplan faults name the synthesis netlist
clear-bound-1,fc34cc1,insertion-delay condition of the STATUS clear on the ECO layout,,,,,,,SS sum 251.9 ps and FF 88.5 ps against 678 ps; seen failing on release 1.0's layout and with a bound of 200 ps
ci-14,e262cf3,CI on a clean clone,,,,,,,11 of 11 steps pass in 20 minutes at 8 layout threads beside the layout stages of release run signoff-6
signoff-6,e262cf3,release run of release 1.1 on a clean clone,5.0,0,1.4,,0,18318,SIGNOFF PASS with the release bars (31 checks pass; antenna rebuilt levels not applicable); base rebuild equal to release 1.0; ECO layout equal to signoff-5; every own check passes; 128 minutes
faults-2,6e2b66d,faults check of the ECO configuration,,,,,,,17 of 17 planted faults caught with the clear-bound fault added
ci-15,fdcd1db,CI on a clean clone,,,,,,,11 of 11 steps pass in 21 minutes at 8 layout threads; the clear-bound check and release records since ci-14
function-4,ff344b7,testbench mutants and coverage,,,,,,,12 runs pass on release 2.0 RTL with the folded clear and the first retry compare; mutants 29/30 and 19/20
route-5,3667c85,detailed route,-22.04,-0.26,8.74,,0,,first release 2.0 layout; synthesis judged the clock out of reach (196 ps); 600 pins off the plan; not released
route-6,13ca4e7,global route (stopped),-7.2,,,,,,acked_next held at the mean clock arrival; stopped when the repair had resized the lockup latch
route-7,a7a6bf3,global route (stopped),-14.4,-0.20,,,,,floorplan check 12 of 12; stopped for the retry-compare register change
function-5,c12837e,testbench mutants and coverage,,,,,,,12 runs pass at 32.00 bytes per cycle; mutants 29/30 and 19/20; lines and branches 100%
route-8,c12837e,detailed route,6.82,0,8.10,0,0,18580,release 2.0 layout; route stage again at edd3071 (reset selects) and 4b22332 (output buffer); spare check 104 groups; utilization 60.54% missed
crossings-1,c5c9095,sign-off crossings check,,,,,,,9 of 9 on the route-8 layout after the reset selects and the stale cfg_rst_n entry
faults-4,597d336,sign-off faults check,,,,,,,16 of 16 planted faults caught on the route-8 layout (before the output buffer)
lef-1,edd3071,LEF comparison,,,,,,,release 2.0 LEF equal byte for byte to release 1.1 rebuilt from e262cf3
ci-16,8cdd751,CI on a clean clone,,,,,,,11 of 11 steps pass in 31 minutes beside the recording run and the release layout stages
signoff-7,4b22332,recording run of release 2.0 (--only 16 checks),9.8,0,7.4,,,18580,16 checks pass; goals met (setup +5 and hold +6 ps); 16 figures written to runs/signoff.csv; power 247.5 mW
signoff-8,2958dd5,release run of release 2.0 on a clean clone,9.8,0,7.4,,0,18580,SIGNOFF PASS with the release bars (30 checks; frozen antenna rebuilt levels not applicable); faults 16 of 16; IR 1.94% VDD 2.90% VSS; layout equal to route-8; own checks pass but utilization-check (make exit 2)
synth-1,b1d1bdb,synthesis trials,,,,,,19049,starting utilization 60.54% (release 2.0) to 59.61% by maximum effort and joined equal or constant registers; see runs/synth-1.rst
function-6,dca1cc4,sign-off lock design bench coverage mutants,,,,,,,12 of 12 runs; 32.00 bytes a cycle with copy-on-copy flits; lines and branches 100%; mutants 29/30 and 19/20
route-9,39acc82,routed on a clean clone (route stage at 45bc915 51ef190 39acc82),7.52,0,12.01,,0,18528,router figures of the last stage; clock slew 56.7 ps SS; hold cells 581 then 4 more; utilization 59.61%
ir-2,51ef190,sign-off ir check,,,,,,,static drop 1.88% VDD 1.94% VSS
signoff-9,51ef190,recording run of release 2.1 (--only 12 checks),16.1,0,5.0,,,18528,11 checks pass; goals fail on hold (shift FF flit_data[172]); 12 figures written; power 253.0 mW
slack-1,39acc82,sign-off slack check alone on route-9,16.1,0,4.9,,,,setup +16.1 ps func SS; hold +4.9 ps shift FF on flit_data[172] (goal +6 ps missed)
ci-17,48d314b,CI on a clean clone,,,,,,,11 of 11 steps pass in 44 minutes beside the route-9 layout stages; equivalence of the routed netlist proved
ci-18,fe14059,CI on a clean clone,,,,,,,11 of 11 steps pass in 44 minutes run alone
route-10,bf2b74d,route and ECO stages on route-9's global route,7.52,0,12.01,,0,18528.8,8 hold cells by the ECO stage on flit ingress input registers; hold buffers 4.01%; SLVT 28.69%
slack-2,bf2b74d,sign-off slack check alone on route-10,16.1,0,6.9,,,,setup +16.1 ps func SS; hold +6.9 ps func and shift FF on macro write data (goal +6 ps met)
ci-19,48e5af8,CI on a clean clone,,,,,,,11 of 11 steps pass in 43 minutes beside the release run; the route step includes the ECO stage
signoff-10,154d4c5,release run of release 2.1 on a clean clone (--release),16.1,0,6.9,,,18529,SIGNOFF FAIL: 29 checks pass; rtl fails (3569 registers through 929 unpartnered RTL registers of the token parser); all own checks pass; record 18 of 18; faults 16 of 16
signoff-11,5272d13,release run of release 2.1 on the signoff-10 clone moved to the release commit (--release),16.1,0,6.9,,,18529,SIGNOFF PASS: 30 checks; rtl passes with the parser registers listed as recoded (2738 registers never changed in random cycles); all own checks pass
route-10-trial,bf2b74d with a 50 ps setup floor,ECO stage trial on route-9 and slack check on it,16.1,0,5.6,,0,,6 hold cells; head_entry[88] left (setup 47.2 ps) at hold +5.55 ps shift FF by sign-off; floor set to routed setup margin + 30 ps
synth-2,1194404,synthesis of the RES stage,-135,,,,,20335,estimate by synthesis; 111370 cells; RES path +1 ps; three earlier RES forms in the working tree at 21855.5 / 20771.1 / 20335.0 um2 (record synth-2)
function-7,7f3ecfb,testbench coverage and mutants,,,,,,,12 runs pass; 32.00 bytes per cycle with the four arrangement streams at 400 words in 400 cycles each; 30/30 and 19/20 caught; lines and branches 100%
lanes6-1,1194404,testbench at LANES = 6 (make bench-lanes6),,,,,,,11 of 12 runs pass; the four arrangement streams at 32.00 bytes per cycle; resets fails (no credit within 6 cycles after core_rst_n; fails on release 2.1 RTL too)
rtl-1,1194404,sign-off rtl check alone on route-11 before its clock repeater,,,,,,,FAIL: 3780 of 14436 registers; 3627 unmatched through unpaired parser and FIFO registers; 153 res_rel and res_in_window bits (slots 0 to 16) differ by combinational counterexample
slack-3,fe92988,sign-off slack check alone on route-11 before the clock repeater,6.41,0,7.88,,,,setup +6.41 ps func SS (ack_good from retry_ack_seq[0]); hold +7.88 ps func and shift FF (macro write data)
clock-1,fe92988,own clock check on route-11 before the clock repeater,,,,,,,FAIL: clock slew 62.1 ps at SS (result slot 20 byte 3 behind a routed detour); insertion 343.0 ps; skew 30.2 ps
route-11,fecf11f,synthesis to the ECO stage (RES stage),0.01,0,12.00,5173,0,19978.7,router's own; utilization 63.62% (listed); 12 hold cells made BUFx6f; 1 clock repeater; hold buffers 4.50%; SLVT 29.58%
clock-2,fecf11f,own clock check on route-11,,,,,,,PASS: insertion 343.0 ps; skew 30.2 ps; macro offsets +60.5 to +74.1 ps; port-register mean 248.3 / 158.8 ps; clock slew 55.1 / 40.1 ps
slack-4,fecf11f,sign-off slack check alone on route-11,6.48,0,7.88,,,,setup +6.48 ps func SS (ack_good from retry_ack_seq[0]); hold +7.88 ps func and shift FF (macro write data)
ci-20,6aa6b74,CI on a clean clone,,,,,,,11 of 11 steps pass in 54 minutes beside the release run's layout and views; floorplan check reads the starting utilization as open
signoff-12,fecf11f,release run of release 2.2 on a clean clone (--release),6.48,0,7.88,,,19979,SIGNOFF FAIL: 28 checks pass; rtl fails on a stale pending row (registers item passed); record fails on release 2.1's figures; all own checks pass (utilization open as listed); faults 16 of 16; IR 2.28%; power 261.6 mW
ci-21,4d5f752,CI on a clean clone,,,,,,,11 of 11 steps pass in 32 minutes run alone
function-8,610e919,testbench coverage and mutants,,,,,,,12 runs pass; 32.00 bytes per cycle with the four arrangement streams at 400 words in 400 cycles each; 30/30 and 19/20 caught; lines and branches 100%; both resets low together in the resets run
lanes6-2,610e919,testbench at LANES = 6 (make bench-lanes6),,,,,,,12 of 12 runs pass; the four arrangement streams at 32.00 bytes per cycle; resets passes (failed at core cycle 11451 with the step before 610e919)
signoff-13,c640304,recording run (--record) of release 2.2 on the layout of route-11,6.48,0,7.88,,,19979,14 checks pass; record fails only on its own pending row and writes 16 figures: synth_cells 111354; power 261.64 mW; bench window end 2781.2 ns
signoff-14,a9338e9,release run of release 2.2 on a clean clone (layout built at 9981b20; --release),6.48,0,7.88,,,19979,SIGNOFF PASS: 30 checks pass; record 18 of 18; all own checks pass (utilization open as listed); faults 16 of 16; IR 1.97% VDD and 2.28% VSS; power 261.6 mW
ci-22,a9338e9,CI on a clean clone,,,,,,,11 of 11 steps pass in 30 minutes beside the release run's sign-off
ci-23,94a5569,CI on a clean clone,,,,,,,11 of 11 steps pass in 31 minutes run alone
