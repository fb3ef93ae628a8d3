run,level,synth_cells,stage,cells,utilization,wns_ps,tns_ps,hold_ps,overflow_gcells,drc,std_area_um2,core_area_um2,record
block_1,mcr_block,38609,detailed placement,48158,0.642,-6.4,-212.3,7.5,0,not routed,8314.8,21914.3,mcr_block_feedthrough
block_2,mcr_block,38609,detailed placement,47219,0.639,17.4,0.0,7.5,0,not routed,8236.4,21914.3,mcr_block_feedthrough
ingress_1,mcr_ingress,10041,floorplan (failed),,,,,,,,,10333.4,mcr_ingress_width
ingress_2,mcr_ingress,10041,detailed placement,16321,0.575,-28.5,-537.3,10.1,0,not routed,2158.6,11887.9,mcr_ingress_width
block_3,mcr_block,41096,detailed placement,50146,0.639,8.9,0.0,8.6,0,not routed,8973.6,23063.9,mcr_block_feedthrough
ingress_3,mcr_ingress,10056,detailed placement,16327,0.576,-4.5,-209.0,10.7,0,not routed,2168.5,11887.9,mcr_block_feedthrough
block_4,mcr_block,41096,detailed placement,50452,0.640,15.4,0.0,8.1,0,not routed,8995.3,23063.9,mcr_block_feedthrough
ingress_4,mcr_ingress,10056,detailed placement,16313,0.578,18.6,0.0,9.5,0,not routed,2194.7,11887.9,mcr_ingress_width
top_1,mcr_top,5272,global route,10538,,-81.7,-154.7,-9.3,713,not routed,,,top-floorplan
top_2,mcr_top,5272,global route,10719,,-196.2,-2368.7,-8.6,1654,not routed,,,top-floorplan
top_3,mcr_top,5272,global route,10748,,-336.9,-2843.5,-8.8,21,not routed,,,top-floorplan
top_4,mcr_top,5272,global route,10349,,17.6,0.0,6.7,0,not routed,,153711.5,top-floorplan
top_5,mcr_top,5272,global route,10351,,67.7,0.0,5.4,0,not routed,1874.8,154227.7,top-floorplan
block_5,mcr_block,41096,detailed placement,50444,0.640,13.0,0.0,7.8,0,not routed,8994.1,23063.9,
ingress_5,mcr_ingress,10056,detailed placement,16310,0.578,18.6,0.0,9.5,0,not routed,2194.5,11887.9,
block_6,mcr_block,41096,detailed placement,50646,0.642,11.8,0.0,8.7,0,not routed,9046.9,23063.9,mcr_block_subset_table
