run,stage,clk_core_wns_ps,clk_core_tns_ps,clk_host_wns_ps,clk_sata_wns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
synth-1,1_synth,,,,,,,,25136,170140,synth-1.rst
synth-2,1_synth,,,,,,,,25129,170430,synth-1.rst
place-1,3_1_global,-453,-315387,149,7,-16,,,30224,186310,place-1.rst
place-1,3_place,-153,-14783,194,204,-12,,,30299,186717,place-1.rst
ci-1,3_1_global,,,,,,0,,28551,171781,ci-1.rst
cts-1,4_cts (tree only),-215,-65606,-37,499,-894,,,,,cts-1.rst
place-2,3_1_global,-279,-23989,10,-24,-15,,,30152,181835,place-2.rst
place-2,3_place,0.1,0,105,176,-15,,,30165,181908,place-2.rst
pass-1,1_synth,,,,,,,,25300,170099,pass-1.rst
pass-1,3_1_global,-278,-21261,-21,-29,-14,,,30153,182043,pass-1.rst
pass-1,3_place,-6.4,-64,69,190,-14,,,30163,182094,pass-1.rst
pass-1,4_cts,-31.6,-397,-11.7,6.9,-182,,,34337,222532,pass-1.rst
pass-1,5_1_grt,-63.5,-4569,,,-312,0,,,,pass-1.rst
tree-2,4_cts (balance and setup repair; hold repair stopped),-6.4,,,,-122,,,,,tree-2.rst
pass-1,5_2_repaired (global route and repair),-63.5,-1340,2.5,74.7,-312,0,,34430,222999,pass-1.rst
pass-1,5_route (stopped at 40% of the first iteration; 49.0 GB),,,,,,,,,,pass-1.rst
route-1,5_route at 6 threads (stopped at 36 GB past 10%),,,,,,,,,,route-1.rst
pass-3,3_place,-28.2,-442,87.8,212.4,-13.9,,,32343,194641,pass-3.rst
pass-3,4_cts (setup repair; hold repair stopped),-100.9,,,,-270,,,,,pass-3.rst
route-2,5_route at 6 threads with 48 GB swap (stopped at 60% of the first iteration; 55.1 GB),,,,,,,35584,,,route-2.rst
pass-4,3_place,0.03,,120.0,206.9,-10.4,,,,195691,pass-4.rst
pass-4,4_cts (hold repair with both corners loaded),-9.0,-74.3,40.1,121.6,-160.4,,,37472,237977,pass-4.rst
pass-5,4_2_setup (stopped at the placement check: root gates off the site grid),,,,,,,,,,pass-5.rst
pass-6,3_place,0.03,,120.0,206.9,-10.4,,,32824,195691,pass-6.rst
pass-6,4_cts (hold repair at FF alone),-10.8,-22.1,74.6,163.3,-70.0,,,36917,230356,pass-6.rst
pass-6,5_1_grt (repaired),-24.6,-137.1,0.5,191.0,-70.0,0,,36990,230741,pass-6.rst
pass-7,3_place,1.4,,51.6,211.6,-13.9,,,32674,197496,pass-7.rst
pass-7,4_cts (hold repaired at FF alone to +0.01 before the setup session),-57.1,-227.2,67.9,169.1,-13.2,,,39733,232637,pass-7.rst
pass-7,5_1_grt (repaired),-68.6,-300.7,0.9,199.9,-25.9,0,,39872,233293,pass-7.rst
pass-8,3_place,0.4,,,,,,,32716,197682,pass-8.rst
pass-8,4_cts (hold repaired at FF alone to +0.01 before the setup session),-55.7,-216.5,71.0,149.4,-55.9,,,39782,233333,pass-8.rst
pass-8,5_1_grt (repaired),-60.1,-232.9,12.5,86.7,-55.9,0,,39913,233999,pass-8.rst
pass-9,3_place (copy of the tree of dc76c94),0.5,,167.0,,-14.5,,,33215,198441,pass-9.rst
pass-10,3_place,4.7,0,127.7,233.3,-9.1,,,33215,198585,pass-10.rst
pass-10,4_cts (hold repaired at FF alone before the setup session),-29.0,-507.0,77.0,172.2,,,,40248,233356,pass-10.rst
pass-10,5_1_grt (repaired),-45.4,-1174.7,7.5,139.8,-19.8,0,,40494,234473,pass-10.rst
pass-11,4_cts (tree on entry and root nets; chains by leaf),-0.3,-0.3,53.1,99.8,-3.4,,,35077,208993,pass-11.rst
pass-11,5_1_grt (repaired),-23.8,-303.8,31.4,186.1,-7.3,0,,35306,210026,pass-11.rst
pass-11,5_route (0 violations after 7 iterations; 39.3 GB; database write failed with DRT-0297),,,,,,,0,,,pass-11.rst
ci-2,ci (three steps side by side; 10 min 27 s),,,,,,,,,,ci-2.rst
pass-12,4_cts (second setup session resized an SRAM address buffer; hold at FF from report),-0.3,-0.3,58.2,59.8,-20.3,,,35068,209151,pass-12.rst
pass-12,5_1_grt (repaired; hold at FF on placement estimates),0.7,0,55.3,194.8,-20.3,0,,35220,209880,pass-12.rst
pass-12,5_route (jemalloc with sized_free; 0 violations after 5 iterations; 38.75 GB; 1 h 8 min),,,,,,,0,,209880,pass-12.rst
pass-12,6_final (signoff run: setup met; hold -138.6 ps at FF; SIGNOFF FAIL with 21 passed),,,,,-138.6,,,35220,209880,pass-12.rst
rtl-1,3_1_global (rtl check alone; A flow as is: 34,223 registers differ; B -nofsm: 22,024; C -keepdc: not finished),,,,,,,,,184989,rtl-1.rst
pass-13,4_cts (9,265 hold buffers; last hold session cost setup at SS),-92.5,,26.7,163.9,10.0,,,,212609,pass-13.rst
pass-13,5_1_grt (repaired on global routes; hold at FF before grt hold -57.6),-3.9,,27.6,168.8,-57.6,0,,,214060,pass-13.rst
pass-13,5_2_repaired (1,100 hold buffers on global-route parasitics read back as SPEF; FF),,,,,-23.3,,,,215160,pass-13.rst
pass-13,5_route (0 violations after 6 iterations; 38.96 GB; 1 h 26 min),,,,,,,0,,215160,pass-13.rst
pass-13,6_final (release run: SIGNOFF FAIL with 24 passed; setup -70.3 ps at SS; hold -22.6 ps at FF),-70.3,,,,-22.6,,0,35851,215160,pass-13.rst
ci-3,.ci/run on b5c8a22 (3 passed; 10 min 31 s),,,,,,,,,,ci-3.rst
pass-14,5_2_1_hold (hold within each clock with SS and FF loaded; 2,277 hold and 147 slew buffers),1.8,,67.0,174.3,4.3,,,,216484,pass-14.rst
pass-14,5_2_2_cross (hold at FF alone; 1,125 hold buffers),,,,,9.4,,,,217609,pass-14.rst
pass-14,5_2_repaired (setup and slew at SS alone; 156 slew buffers),3.7,,73.8,229.7,,0,,,217765,pass-14.rst
pass-14,5_route (0 violations after 6 iterations; 39.18 GB; 1 h 29 min),,,,,,,0,,217765,pass-14.rst
tree-6,4_cts (leaf gates moved to their registers; TT on estimates: 0 clock pins over 60 ps against 161),-114.3,,,,10.0,,,,212497,tree-6.rst
pass-14,6_final (release 1.1 run: SIGNOFF OPEN with 24 passed; setup -54.4 ps at SS; hold -27.4 ps at FF),-54.4,,,,-27.4,,0,36132,217765,pass-14.rst
pass-15,4_cts,-114.3,,32.7,160.2,10.0,,,35477,212497,pass-15.rst
pass-15,5_1_grt,-0.1,,52.1,191.4,,,,35756,214089,pass-15.rst
pass-15,5_2_repaired (repair on the global routes),6.1,,79.7,192.8,,,,36166,218017,pass-15.rst
pass-15,5_route (0 violations after 5 iterations; 39.01 GB; 1 h 27 min),,,,,,,0,,218017,pass-15.rst
eco-2,5_route of pass-14 (Vt swaps; own STA on extracted wires),3.5,,,,-19.2,,,,217765,eco-2.rst
eco-2,6_final of pass-15 (Vt swaps; own STA on extracted wires),12.8,,,,-22.6,,,,218017,eco-2.rst
route-6,5_route of pass-14 (clock nets against their guides; read-only),,,,,,,,,217765,route-6.rst
route-6,5_route of the arbiter alone at 80% (four detailed-route variants; 0 violations each),,,,,,,0,,7932,route-6.rst
rtl-2,3_1_global (rtl check alone; C: 3781 next states differ; D memory -nordff: rtl passes),-220.5,-1134,-51.8,-4.5,-9.3,,,,187123,rtl-2.rst
slew-1,5_2_repaired of pass-14 (slow step with the load-group split; global routes; 151 to 2 pins over 320 ps at SS),3.7,,73.8,229.7,,,,,217922,slew-1.rst
route-7,global route of pass-14 4_cts.odb as the flow runs it (FF alone; no repair),,,,,-43.9,0,,,,route-7.rst
route-7,global route of pass-14 4_cts.odb with the clock nets first (FF alone; no repair),,,,,1.5,0,,,,route-7.rst
pass-16,5_route (0 violations after 5 iterations; 39.11 GB; equal to pass-15),,,,,,,0,,218017,pass-16.rst
pass-16,6_final after the vt stage (drc failed: patches dropped by extraction before write_db),12.8,,,,-22.6,,,,218017,pass-16.rst
rtl-3,5_2_1_hold of synthesis D (pass-16 flow from D; +1,599 cells against A),-3.8,,,,,,,,218575,rtl-3.rst
route-7,5_2_repaired from pass-16 4_cts with clock nets first and the load-group split (global routes; 0 slew pins over 0.32 ns),8.7,,83.1,178.5,,0,,,216518,route-7.rst
pass-17,1_synth (synthesis without fsm and memory_dff),,,,,,,,,187123,pass-17.rst
pass-17,4_cts,-53.0,,78.8,143.5,10.0,,,35471,214576,pass-17.rst
pass-17,5_1_grt (clock nets first),-40.5,-987,38.7,144.6,,,,35718,216021,pass-17.rst
pass-17,5_2_repaired (repair on the global routes),-5.0,,88.0,163.0,,0,,35957,218242,pass-17.rst
pass-17,5_route (0 violations after 6 iterations; 39.63 GB; 68 min),,,,,,,0,,218242,pass-17.rst
pass-17,5_4_vt (vt stage's own timing: setup at SS; hold at FF alone),0.9,,,,-0.03,,,35957,218242,pass-17.rst
pass-17,6_final sign-off run (SIGNOFF FAIL: electrical and clocks on pending rows with nothing under them; hold open; 3 h 16 min),0.9,,,,-20.0,,0,35957,218242,pass-17.rst
hold-1,6_final of pass-17 rebuilt with the vt stage reading the SPEF first and listing hold in shift too (signoff --only slack; hold at FF in shift),,,,,-14.2,,,,218242,hold-1.rst
hold-1,5_2_3_shift from pass-17 5_1_repaired with the SDC read again after the parasitics and the shift step (global routes; shift hold at FF),,,,,12.6,0,,,218195,hold-1.rst
trial-1,5_2_repaired of 0a90328 (repaired RTL; make grt; global routes; setup at SS),-39.3,,71.5,168.6,15.4,0,,,,trial-1.rst
pass-18,5_2_repaired of 4d4cc97 (repaired RTL; global routes; setup at SS; whole make signoff under way),5.0,,91.8,140.1,,0,,,232417,pass-18.rst
pass-18,5_route (detailed route; 0 violations after five iterations; 2.22 m of wire; 3 h 16 min; peak 40.97 GB),,,,,,0,0,,232417,pass-18.rst
pass-18,5_4_vt (threshold-voltage stage; setup at SS in func; hold at FF; flow's reading),1.9,0.0,,,-4.8,,,38342.4,232417,pass-18.rst
pass-20,3_1_global of ba48225 (RTL of 47ac454; whole make signoff under way),-266.0,,,,,,,,204734,pass-20.rst
pass-20,3_place,0.3,,,,,,,,206522,pass-20.rst
pass-20,5_1_grt (route stage's repair; global routes; setup at SS),-6.8,,,,,,,,223194,pass-20.rst
pass-20,5_2_3_shift (global routes; hold at FF in shift after the both and fast steps; flow's reading),,,,,10.2,0,,,225518,pass-20.rst
pass-20,5_2_repaired (repair on the global routes; setup at SS; no overflow),2.3,,160.1,124.9,,0,,,226363,pass-20.rst
