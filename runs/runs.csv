run,rtl,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,note
01,draft of 07:05,synthesis,-573,,,,,5490,,18208,first synthesis; CRC-32 built as a serial XOR chain; slack by the synthesis estimate
02,draft of 07:05,synthesis,0,,,,,5302,,16671,CRC and counters rebuilt as trees; slack by the synthesis estimate
03,draft of 07:05,placement,+22.4,0,-10.0,,,5863,59.2,18865,ideal clocks; hold not yet repaired
04,draft of 07:10,clock tree,-6.7,-20.8,-50.5,,,6006,61.0,20547,RVT tree with 408 to 425 ps of latency; north budgets 650 ps
05,draft of 07:10,clock tree,+1.5,0,-16.9,,,,,19926,LVT tree with 235 to 255 ps; input registers still miss hold
06,draft of 07:15,clock tree,+2.8,0,+2.3,,,,,19952,north budgets 600 ps
07,draft of 07:15,detailed route,-2.3,,+2.6,0,1698,,,,router DRC at the mirrored macros' M4 pins; slack at global route
08,draft of 07:15,detailed route,+3.3,,+6.1,0,1681,,,,macro pin edge on the M4 wire-end grid alone; slack at global route
09,draft of 07:15,detailed route,+1.4,0,-1.7,0,0,5972,60.0,19888,no M5 track over a macro pin; slack at global route
10,draft of 07:15,detailed route,+2.2,0,+6.4,0,0,,60.2,20503,repair after global route; extracted at SS and FF; sign-off slack +6.4 setup +7.9 hold; ports unbuffered
11,draft of 07:40,placement,-9.1,-117,+6.4,,,5940,61.7,20174,port buffers after stitching; outline from 1.3 times the cell area; ideal clocks
11,draft of 07:40,clock tree,+0.7,0,+1.2,,,6044,62.8,21020,LVT tree 218 to 234 ps; 493 hold buffers
11,draft of 07:40,detailed route,+4.5,0,+1.6,0,0,6071,63.0,21471,extracted at SS and FF; sign-off slack +5.0 setup +5.4 hold; electrical and clocks pass
12,draft of 07:50,placement,+15.3,0,+6.1,,,5930,61.7,20011,lane pins in one ordered group a port (OpenROAD's pin placer fits them too)
12,draft of 07:50,clock tree,+5.0,0,+10.1,,,6031,62.8,20947,
12,draft of 07:50,detailed route,+6.9,0,+5.9,0,0,6048,62.9,21281,sign-off slack +12.7 setup +7.1 hold; one hold buffer's output slew 452 ps over the 320 ps limit
13,RTL of 08:29,placement,-66.1,-528,+6.2,,,5921,61.6,19886,decision_new_reg to grant_used[0]; ideal clocks
13,RTL of 08:29,clock tree,+4.6,0,+4.7,,,6027,,20776,design repair after hold repair
13,RTL of 08:29,detailed route,+7.6,0,+6.8,0,0,6045,62.9,21123,sign-off slack +9.4 setup +9.3 hold; 12 sign-off checks pass
top-01,draft of 09:33,placement,-411.6,-527309,-7.7,,,53085,68,69555,ilb_cluster; first floorplan and placement; partition views from its routed database of 07:57; ideal clocks; no timing repair in the flow
top-01r,draft of 09:33,placement,+22.1,0,,,,,,,ilb_cluster; the same placement with repair_timing -setup in a trial session; ideal clocks
14,RTL of 09:33,final,+17.8,0,+1.8,0,0,,,21116,sign-off slack; M5 straps 4.32 um; IR 0.417% VDD 0.405% VSS against 0.4%; 25 of 27 checks pass
15,RTL of 09:33,final,+2.7,0,+10.1,0,0,,,21249,M5 straps 2.16 um; flow slack; whole sign-off stopped on a bench that does not build
16,RTL of 09:33,final,+14.8,0,+7.5,0,0,,,21249,sign-off of run 15's layout (M5 straps 2.16 um): IR met; failed only on the two pending IR rows that no longer failed
17,RTL of 09:33,final,+14.8,0,+7.5,0,0,,,21249,sign-off of run 15's layout with the IR rows removed: SIGNOFF PASS ilb_port_group (27 passed)
top-02,RTL of 09:33,global route,+1.0,0,-25.4,9930,,,,,ilb_cluster band 110 um; placed +22.9 ps after the new setup repair; global routing overflowed: 5378 nets cross one line of the band
top-03,RTL of 09:33,global route,-142.3,-108904,-28.9,292,,,,,ilb_cluster middle register fenced in each pipe's quarter: placed -113.7 ps (every lane's take signal spans the band) and still overflowed; not kept
top-04,RTL of 09:33,global route,-18.6,,+8.7,0,,,,,"ilb_cluster band 151.2 um, 15% track reserve, selector and scheduler 8 um off the partitions: no overflow; slew repair after setup repair lost 420 ps (trial); detailed route stopped"
top-05,RTL of 09:33,detailed route,-73.8,,+5.1,0,1400,,,,ilb_cluster repair order slew-setup-hold with a second global route; router stalled near 1400 violations on M3 and M4 under the partitions; stopped
top-06,RTL of 09:33,detailed route,-113.1,,-29.2,0,227,,,,ilb_cluster lane pins on their partition pin's layer: the violations under the partitions went; the router stopped at 227 at the fence edges; extraction refused the shorts
top-07,RTL of 09:33,global route,-392.3,,+1.2,0,,,,,ilb_cluster wider fences; the second repair and its rerouting of touched nets left 392 ps of detours; stopped before detailed routing
top-08,RTL of 09:33,final,-48.4,-253,-13.5,0,72,,,76510,ilb_cluster one repair at global route then a new route; three routing calls left 72 violations; the repair on extracted parasitics kept one of three rounds; flow slack with the shorts extracted
18,RTL of a1eb5e9,final,+14.8,0,+7.5,0,0,,,21249,sign-off of run 15's layout again after the top's RTL gained the lockup wrapper that the partition's bench compiles: SIGNOFF PASS ilb_port_group (28 passed)
top-09a,RTL of 09:33,global route,-234.8,,+3.5,0,,,,,ilb_cluster the register block's per-partition stages let out of its fence: the stages left inside lost 235 ps; not kept
top-09b,RTL of 09:33,global route,-225.8,,-9.1,0,,,,,ilb_cluster as top-09a with placement density 0.35; not kept
top-09c,RTL of 09:33,detailed route,-89.6,,+7.5,0,0,,,,ilb_cluster no register block fence: detailed routing clean in 58 s (global route -39.9 ps); slack extracted after routing; the repair on extracted parasitics lost both rounds on delay-cell repeaters
top-09d,RTL of a1eb5e9,global route,-611.9,,-39.2,0,,,,,ilb_cluster top-09c with a buffer at each of 2472 partition outputs: 3339 congested gcell edges; not kept
top-09,RTL of a1eb5e9,final,-0.3,0,+4.5,0,0,,,74512,ilb_cluster no register block fence; lockup latches in the RTL; port buffers; delay cells for hold only; partition clock-pin buffers to SLVT where hold is short; flow slack of the final stage
top-10a,RTL of a1eb5e9,final,-3.8,-28,+4.4,0,0,,,,ilb_cluster ECO of top-09's routed database: partition clock-pin buffers set by the settings; constraints read again on extracted wires; pipe inputs' hold repaired for a launch 12 ps earlier; sign-off slack check -2.4 ps setup at pipe_occupancy[33]; not kept
top-10b,RTL of a1eb5e9,final,0.0,0,+4.4,0,0,,,,ilb_cluster top-10a with a last setup round on the committed constraints: sign-off slack check passes; flat hold -0.4 ps at FF; not kept
top-10c,RTL of a1eb5e9,final,0.0,0,+4.4,0,0,,,,ilb_cluster top-10b with 3 ps setup margin and a 14 ps lead: flat setup met; flat hold -0.7 ps at pipe_occupancy[43] at FF; not kept
top-10,RTL of a1eb5e9,final,0.0,0,+7.9,0,0,,,74540,ilb_cluster top-10c with an 18 ps lead: pipe inputs meet flat hold; flat hold -1.7 ps at 12 lane pins at FF; clock levels met; flow slack of the final stage
19,RTL of a1eb5e9,final,+14.8,0,+7.5,0,0,,,21249,sign-off of run 15's layout again with the testbench of commit 0badae8 (BIST with lone lanes and the register port's write read data): SIGNOFF PASS ilb_port_group (27 passed; record written)
top-11s,RTL of a1eb5e9,detailed route,,,,0,0,,,,ilb_cluster lane strip routed alone on the new floorplan: 8256 lane nets and 22741 um of wire; trial before the die changed
top-11p,RTL of a1eb5e9,final,-113.4,-26419,+7.0,0,0,,,,ilb_cluster lane strip on a partition laid out again at 390 ps with a clock tree of 236 ps against 200: 110 ps short after routing; not kept
top-11r,RTL of a1eb5e9,final,-7.4,-15,+5.9,0,0,,,,ilb_cluster lane strip on run 15's partition with RVT lane input buffers: lane inputs of u_group2 and u_group7 7 ps short at SS; not kept
top-11a,RTL of a1eb5e9,final,+4.1,0,+6.9,0,0,,,,ilb_cluster SLVT lane input buffers and a flat reference lead of 6 ps: sign-off slack +6.2/+7.0 ps; flat hold -2.5 ps at FF at pipe_occupancy[25]; not kept
top-11,RTL of a1eb5e9,final,+6.4,0,+9.4,0,0,,,76867,ilb_cluster flat reference lead 18 ps: sign-off slack +8.4/+8.1 ps; flat timing met at SS and FF in both modes; port_buffers met; flow slack one corner a session
rel-1.0,RTL of a1eb5e9,final,+8.4,0,+8.1,0,0,148495,,246859,release 1.0 on the clean rebuild of 9b6412a (partition run 15 and top run top-11); slack is sign-off's at the top: signoff run --release SIGNOFF PASS ilb_port_group (29 passed; record 24 of 24) and SIGNOFF PASS ilb_cluster (30 passed; record 25 of 25; 4538 s)
top-12a,RTL of a1eb5e9,final,+4.9,,+4.7,,,,,,ilb_cluster built on partition views with the arcs of scan_en: timing-driven placement came out otherwise; sign-off slack +4.1/+0.0 ps; flat hold -3.2 ps at FF; not kept (runs/top_05_scan_enable.rst)
rel-1.0.1,RTL of a1eb5e9,final,+8.4,0,+8.1,0,0,148495,,246859,release 1.0.1 on a fresh clone of 3276bc0 (ff63ded plus its record; partition run 15 and top run top-11 unchanged): scan_en timed in shift (flat settle 2720.6 ps at SS); signoff run --release SIGNOFF PASS ilb_port_group (29 passed; record 24 of 24; 619 s) and SIGNOFF PASS ilb_cluster (30 passed; record 25 of 25; 3888 s)
20,RTL of 559c846,final,+2.6,0,+4.8,,0,,,,first gated partition closed at 360 ps in the flow; its sign-off failed setup at SS by 11.9 ps at 24 lane input registers (lane_valid through their load mux) and the die area goal (9877.1 um2 and one site wider); runs/gating_first_layout.rst and runs/gating_closure.rst
top-13,RTL of 559c846,final,-241.4,-21204,+8.5,,6314,,,84001,first gated top on run 20 with release 1.0.1's flow: the gather's middle registers short at SS and 6314 routing violations left; not kept
top-13a,RTL of 559c846,final,-31.0,,-0.9,,0,,,,gather fence 10 um wider each side on run 20: routed without violations; lane_valid into the partitions short at SS (view setup 193 ps); not kept
top-13b,RTL of 559c846,global route,,,,12717,,,,,gather fence 10 um wider each side and 52 to 146 um high: global routing failed (5684 nets to cross a line of 5400 tracks); not kept
21,RTL of 773a9ec,final,+6.9,0,+0.7,,0,,,20571,lane input registers loaded by their gate alone; outline frozen at 50.058 x 197.100 um; flow at the 390 ps lane budget; sign-off failed hold at FF by 5.2 ps at lane_descriptor[69] (2 endpoints)
22,RTL of 773a9ec,final,+2.1,0,+11.8,,0,,,20858,one routed repair round after detailed routing (287 hold buffers); sign-off slack met (+9.2 ps setup at SS and +7.2 ps hold at FF) and only the record of release 1.0 failed
top-14,RTL of 773a9ec,detailed route,,,,,,,,,top on run 21: stopped in detailed routing when run 21 failed sign-off
top-15,RTL of 773a9ec,detailed route,,,,,21,,,,top on run 22: detailed routing stuck at about 21 violations along the arbiter fence's east edge; stopped in the routed repair
top-16,RTL of 773a9ec,detailed route,+0.1,,+5.1,,0,,,,arbiter fence 10 um wider each side: routed in its first call; stopped in its last repair round when the scan stitch fault was found
top-17,RTL of 773a9ec,final,+5.9,0,+2.4,,0,,,78878,scan stitch through clock gates (chain 7 with 84 flip-flops): sign-off slack and electrical met; flat hold at FF 3.8 ps short at pipe_occupancy[32]; power 187.91 mW full and 9.05% idle
top-18b,RTL of 773a9ec,final,+3.2,,-14.3,,0,,,,top hold margin of 5 ps before routing instead of 10 ps: hold at FF 14.3 ps short; not kept
top-18,RTL of 773a9ec,final,+5.1,0,+3.0,,0,148495,,78941,flat lead 24 ps: flat hold at FF 2.8 ps short at pipe_occupancy[29] (pending); power 187.90 mW full (+2.40%; pending) with 9.05% idle and 32.36% partial
top-19,RTL of 773a9ec,final,+5.1,0,+3.0,,0,148495,,78941,SLVT cells with 40 ps of setup back to LVT after the last repair: SLVT share 28.8% (was 35.1%); flat hold at FF 2.8 ps short at pipe_occupancy[29] (pending); power 187.51 mW full (+2.19%; pending) with 9.02% idle and 32.35% partial
rel-1.1,RTL of 773a9ec,final,+9.2,0,+1.3,0,0,148495,,245805,release 1.1 on a fresh clone of 2806e59 (partition run 22 and top run top-19): SIGNOFF PASS ilb_port_group (28 passed) and SIGNOFF PASS ilb_cluster (29 passed) with --record (08695f5); own steps passed but flat timing (hold at FF 2.8 ps short; pending); signoff run --release SIGNOFF PASS ilb_port_group (29 passed; record 24 of 24) and SIGNOFF PASS ilb_cluster (30 passed; record 25 of 25); slack is sign-off's at the top
top-20,RTL of 773a9ec,final,,,,,,,,78941,SLVT recovery down to a 5% share: stopped at the same 5000 cells (28.8%) when the sixth batch missed the setup margin; not kept
top-21,RTL of 773a9ec,final,+0.9,0,+3.0,,0,,,78941,SLVT recovery retrying a failing batch in halves: 18865 cells back to LVT (11.2%); power 186.64 mW full (+1.71%) with 8.97% idle; flat setup +1.9 ps at SS and flat hold -2.8 ps at FF; not signed off and not in release 1.1
top-22,RTL of 773a9ec,final,+5.0,0,+6.5,,0,148495,,78941,hold cells that the setup rounds sped up go slower again for hold at FF (36 cells) and the threshold recovery retries failing batches in halves and goes on to RVT (18863 cells to LVT and 12540 to RVT; SLVT 11.2%); flat hold at FF +1.9 ps and flat setup at SS +5.0 ps; power 186.37 mW full (+1.56%) with 8.97% idle and 32.33% partial
rel-1.1-ba118a9,RTL of 773a9ec,final,+5.3,0,+5.9,0,0,148495,,245805,release 1.1 on a fresh clone of 621938b (partition run 22 and top run top-22): SIGNOFF PASS ilb_port_group (28 passed) and SIGNOFF PASS ilb_cluster (29 passed) with --record (ba118a9) and every own step passed; signoff run --release SIGNOFF PASS ilb_port_group (29 passed; record 24 of 24) and SIGNOFF PASS ilb_cluster (30 passed; record 25 of 25); slack is sign-off's at the top
signoff-9c2d59e,RTL of 773a9ec,final,+5.3,0,+5.9,0,0,148495,,245805,make signoff on a fresh clone of 9c2d59e with the testbench whose latency run ends with new flowlets at 70% of every lane's rate: final DEF files equal to partition run 22 and run top-22; SIGNOFF PASS ilb_port_group (28 passed) and SIGNOFF OPEN ilb_cluster (28 passed; goal bench_lane_to_pipe_cycles 24 against 18 listed); every own step passed; slack is sign-off's at the top
