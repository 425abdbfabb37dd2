run,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
synthesis_units,synth,42536,6022.3,,,,,,,first count by unit at GRAM_LANES=8; by-unit build 42801
register_port_crossing,place,48232,,52.7,-138.8,-15980.9,16.4,,,register inputs captured in clk_reg; clk_reg to clk_core unbounded
placement_base,place,45259,6956.0,51.7,38.6,0.0,15.7,0.0940,,base outline 243 x 162 um; ideal clocks; early sign-off PARTIAL with 5 PASS
reduced_floorplan,floorplan,,,,,,,,,east edge 233.28 um; 783 north south and west pins unchanged
clock_tree_route,cts,47502,7198.3,50.9,6.1,0.0,7.6,,,freeze outline 246.24 x 164.16 um; trunk buffer at band centre; SRAM clocks from row buffers behind the trunk leading 20 to 59 ps (fast); 906 port buffers; 676 hold cells
clock_tree_route,route,48052,7241.9,51.0,19.0,0.0,9.8,0,0,extracted; global route overflow 0; 1260 hold cells (22 on SRAM inputs); SRAM hold +24.5 ps; shift hold +9.8 ps; 582811 fillers
sram_clock_lead,route,47726,,,13.8,0.0,9.7,0,0,netlist of 5450849; both trunk taps and four row buffers tried per row; SRAM-input hold cells 22 to 4
reduced_outline,route,48198,7244.4,53.1,19.9,0.0,10.0,0,0,trial from the c08cdd6 base; frozen and timing groups pass
reset_sync,route,47665,7209.1,50.9,17.6,0.0,10.0,0,0,build of ad659be (all stages to route); resets sampled at edges; whole sign-off 28 passed (record moved)
release_1_0,route,47765,7065.4,51.0,23.9,0.0,9.4,0,0,base of 5c03222 from a clean checkout; sign-off figures; SIGNOFF PASS
release_1_0_reduced,route,48114,7070.0,53.1,23.5,0.0,3.9,0,0,reduced of 5c03222 from the routed base; sign-off figures; SIGNOFF PASS
eco_1_1,eco,47768,7066.1,51.0,23.9,0.0,9.4,0,0,ECO of the routed base 1.0 from a clean checkout of 69684df; 3 cells added; 8 nets rerouted; sign-off figures; SIGNOFF PASS
eco_1_1_reduced,eco,48117,7070.7,53.1,23.5,0.0,3.9,0,0,ECO of the routed reduced 1.0 from a clean checkout of 69684df; 3 cells added; 8 nets rerouted; sign-off figures; SIGNOFF PASS
fast_grade_f1,route,48170,7093.8,51.0,32.6,0.0,4.7,0,0,1.12 GHz grade (892.8 ps) from a clean checkout of d7d9749; first layout run; sign-off figures; SIGNOFF PASS
fast_reduced_fr1,route,48960,7146.4,53.3,21.1,0.0,4.8,0,0,1.12 GHz grade in the reduced outline from the grade's routed netlist; clean checkout of 2c54bdf; first layout run; sign-off figures; SIGNOFF PASS
lp_reduced_lp1,route,47359,7212.7,53.1,13.9,0.0,7.5,1,0,low-power block with SRAM clocks gated by chip enable (SRAM gates sized to ICGx4DC); layout figures; sign-off power 59.6 mW
lp_reduced_lp2,route,46013,6917.1,52.7,27.2,0.0,3.2,1,0,low-power block with SRAM and 14 register gates; sign-off figures in the working build; power 56.8 mW; 30 checks pass before recording
a0_1,route,46312,7134.2,52.8,14.3,0.0,5.6,,0,tapeout block; spare groups at the centre of each tile's logic cells; layout figures; spare reach 26.6 um (230 cells beyond 15 um); overflow not kept
a0_2,route,46543,6981.4,52.9,24.4,0.0,7.1,1,0,tapeout block; spare groups at the centre of each tile's row area; 87 groups; 60021 decap cells; sign-off figures in the working build; power 57.2 mW; 30 checks pass before recording
reg_ack_eco,route,47553,7030.9,50.9,17.8,0.0,0.2,,0,base ECO block laid out from synthesis with the register acknowledge (release 1.6); sign-off figures in the build of 1248538; power 113.9 mW
reg_ack_reduced_eco,route,47719,7050.7,53.0,32.3,0.0,8.9,,0,reduced ECO block laid out from synthesis with the register acknowledge; sign-off figures in the build of 1248538; power 114.0 mW
reg_ack_fast,route,48530,7131.3,51.1,21.8,0.0,6.5,,0,1.12 GHz grade with the register acknowledge; sign-off figures in the build of 1248538; power 119.1 mW
reg_ack_fast_reduced,route,49041,7156.4,53.3,24.3,0.0,3.7,,0,reduced grade from the grade's routed netlist with the register acknowledge; sign-off figures in the build of 1248538; power 119.1 mW
reg_ack_lp_reduced,route,46038,6902.9,52.7,24.6,0.0,7.2,,0,low-power block with the register acknowledge; sign-off figures in the build of 9ae5f24; power 56.7 mW
reg_ack_a0,route,47104,7073.1,53.1,20.8,0.0,7.1,,0,tapeout block with the register acknowledge; 87 spare groups; 58727 decap cells; new base-layer digest; sign-off figures in the build of 9ae5f24; power 57.2 mW
reg_ack_base,route,47570,7033.1,50.9,18.4,0.0,8.9,,0,base block laid out from synthesis with the register acknowledge for the release 1.0 function (release 1.6.1); sign-off figures in the build of 80e2ce2; power 113.9 mW
reg_ack_reduced,route,48101,7072.0,53.1,27.7,0.0,9.3,,0,reduced block from the routed base with the register acknowledge (release 1.6.1); sign-off figures in the build of 80e2ce2; power 114.0 mW
