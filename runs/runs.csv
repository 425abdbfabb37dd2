run,stage,cells,cell_area_um2,utilization_pct,wns_ps,tns_ps,hold_ps,overflow,drc,note
synthesis_units,synth,42536,6022.3,,,,,,,first count by unit at GRAM_LANES=8; by-unit build 42801
register_port_crossing,place,48232,,52.7,-138.8,-15980.9,16.4,,,register inputs captured in clk_reg; clk_reg to clk_core unbounded
placement_base,place,45259,6956.0,51.7,38.6,0.0,15.7,0.0940,,base outline 243 x 162 um; ideal clocks; early sign-off PARTIAL with 5 PASS
reduced_floorplan,floorplan,,,,,,,,,east edge 233.28 um; 783 north south and west pins unchanged
