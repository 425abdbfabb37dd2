run,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
synthesis_units,synth,42536,6022.3,,,,,,,first count by unit at GRAM_LANES=8; by-unit build 42801
register_port_crossing,place,48232,,52.7,-138.8,-15980.9,16.4,,,register inputs captured in clk_reg; clk_reg to clk_core unbounded
placement_base,place,45259,6956.0,51.7,38.6,0.0,15.7,0.0940,,base outline 243 x 162 um; ideal clocks; early sign-off PARTIAL with 5 PASS
reduced_floorplan,floorplan,,,,,,,,,east edge 233.28 um; 783 north south and west pins unchanged
clock_tree_route,cts,46969,7153.5,52.2,15.6,0.0,7.8,,,trunk buffer at band centre; SRAM clocks from row buffers at the trunk leading 49 to 73 ps (fast); 903 port buffers; 389 hold cells; func and shift at SS and FF
clock_tree_route,route,47846,7232.5,52.4,22.6,0.0,7.8,0,0,extracted; global route overflow 0; 1316 hold cells none on SRAM inputs; SRAM hold +32.1 ps; shift SI hold +10.0 ps; 546901 fillers
