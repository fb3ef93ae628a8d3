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
block_7,mcr_block,41096,detailed route,58621,0.673,-6.3,-14.1,6.1,0,3451,9761.3,23063.9,mcr_block_pin_columns
block_8,mcr_block,41096,finish,58621,0.673,-1.4,-2.1,6.0,0,0,9761.3,23063.9,mcr_block_pin_columns
ingress_6,mcr_ingress,10056,global route,,,-34.5,-7745.0,10.0,0,not routed,,11887.9,mcr_ingress_passing_bus
ingress_7,mcr_ingress,10056,finish,20912,0.614,7.3,0.0,7.1,0,2,2619.6,11887.9,mcr_ingress_passing_bus
top_7,mcr_top,5272,finish,,,-14.2,-49.9,8.6,0,0,,154227.7,top-route
top_8,mcr_top,5272,finish,,,11.1,0.0,8.6,0,0,,154227.7,top-route
top_9,mcr_top,5272,detailed route (stopped),,,,,,0,82,,154227.7,top-route
top_10,mcr_top,5272,finish,,,-164.6,-63423.4,5.2,0,0,,154227.7,top-route
top_11,mcr_top,5272,global route (failed),,,,,,593,not routed,,154227.7,top-route
top_12,mcr_top,5272,finish,22382,,-21.9,-80.6,5.0,0,0,2753.0,154227.7,top-route
top_13,mcr_top,5272,finish,23309,,-14.9,-14.9,5.0,0,0,2842.4,154227.7,top-route
top_14,mcr_top,5272,finish,23309,,5.1,0.0,4.9,0,0,2842.4,154227.7,top-route
top_15,mcr_top,5272,global route (failed),,,,,,13,not routed,,154227.7,top-route
top_16,mcr_top,5272,finish,19361,,-33.7,-516.1,3.5,0,0,2514.6,154227.7,top-route
top_17,mcr_top,5272,finish,19539,,-43.4,-2548.0,5.2,0,0,2450.7,154227.7,top-route
block_9,mcr_block,41096,finish after ECO,59086,0.675,5.0,0.0,6.0,0,0,9800.9,23063.9,mcr_block_pin_columns
ingress_8,mcr_ingress,10056,finish after ECO,20912,0.614,13.8,0.0,7.1,0,2,2619.8,11887.9,mcr_ingress_passing_bus
block_10,mcr_block,41096,finish after ECO,59081,0.675,6.2,0.0,4.5,0,0,9798.7,23063.9,mcr_block_pin_columns
ingress_9,mcr_ingress,10075,finish after ECO,20866,0.614,10.1,0.0,9.8,0,2,2621.9,11887.9,mcr_ingress_passing_bus
block_11,mcr_block,41096,finish after ECO,58622,0.673,5.1,0.0,4.6,0,0,9761.8,23063.9,mcr_block_pin_columns
ingress_10,mcr_ingress,10902,finish after ECO,,,15.3,0.0,9.7,0,1,,11887.9,mcr_ingress_passing_bus
top_18,mcr_top,5272,global route (failed),,,,,,,not routed,,154227.7,top-clock-balance
top_19,mcr_top,5272,finish,17131,,-59.0,-1521.2,5.1,0,0,2313.4,154227.7,top-clock-balance
top_20,mcr_top,5272,detailed route (stopped),,,,,,,,,154227.7,top-clock-balance
top_21,mcr_top,5272,finish,17150,,-59.0,-1511.6,5.1,0,0,2314.5,154227.7,top-clock-balance
top_22,mcr_top,5272,finish,22549,,-23.8,-3918.9,5.3,0,0,2760.8,154227.7,top-clock-balance
top_23,mcr_top,5272,finish,20587,,-18.8,-92.6,0.9,0,0,2466.8,154227.7,top-clock-balance
top_24,mcr_top,5272,finish after ECO,21126,,-4.1,-5.0,0.9,0,0,2501.0,154227.7,top-clock-balance
top_26,mcr_top,5272,finish after ECO,16786,,-4.3,-4.3,5.1,0,0,2154.9,154227.7,top-clock-balance
top_27,mcr_top,5272,finish after ECO,17239,,-16.4,-398.0,5.1,0,0,2133.1,154227.7,top-clock-balance
top_28,mcr_top,5272,finish after ECO,16551,,-107.6,-5871.4,5.0,0,0,2087.8,154227.7,top-clock-balance
top_29,mcr_top,5272,finish after ECO,17239,,-16.4,-398.0,5.1,0,0,2133.1,154227.7,top-clock-balance
top_30,mcr_top,5272,finish after ECO,17528,,0.6,0.0,5.1,0,0,2179.0,154227.7,top-clock-balance
top_31,mcr_top,5272,finish after ECO,22231,,3.8,0.0,5.1,0,0,2899.7,154227.7,top-clock-balance
block_12,mcr_block,41096,trial grid: finish after ECO,,,-8.4,-30.8,,0,0,,23063.9,mcr_block_ir_grid
top_32,mcr_top,5272,finish after ECO,22231,,3.8,0.0,5.1,0,0,2899.7,154227.7,top-clock-balance
top_35,mcr_top,5272,finish after ECO,,,-70.1,-8792.7,5.1,0,0,,154227.7,top-clock-balance
top_36,mcr_top,5272,finish after ECO,22232,,2.3,0.0,5.2,0,0,2897.8,154227.7,top-clock-balance
top_37,mcr_top,5272,finish after ECO,,,6.0,0.0,5.2,0,0,,154227.7,top-clock-balance
top_38,mcr_top,5272,finish after ECO,22248,,6.7,0.0,5.2,0,0,2896.8,154227.7,top-clock-balance
top_39,mcr_top,5272,finish after ECO,,,-44.9,-30694.2,5.0,0,0,,154227.7,top-clock-balance
top_40,mcr_top,5272,finish after ECO,26074,,-133.5,-13177.9,5.1,0,0,2917.4,154227.7,top-correlation
top_41,mcr_top,5272,finish after ECO,22206,,-19.0,-73.2,5.2,0,0,2908.8,154227.7,top-correlation
top_42,mcr_top,5272,finish after ECO,24062,,-42.5,-8294.4,5.0,0,0,2893.4,154227.7,top-correlation
ingress_11,mcr_ingress,10890,trial outline: finish after ECO,17660,0.680,-14.4,-5610.2,-15.5,0,0,2694.4,10333.4,mcr_ingress_outline
top_43,mcr_top,5272,trial outline: finish after ECO,20858,,-49.3,-2547.1,5.0,0,0,2654.3,152679.0,mcr_ingress_outline
block_13,mcr_block,41096,trial grid: detailed route not closed,,,-2.8,-21.4,,,390,,23063.9,mcr_block_ir_channel
block_14,mcr_block,41096,trial grid: finish after ECO,,,-55.2,-362.6,9.0,0,0,,23063.9,mcr_block_ir_channel
block_15,mcr_block,41096,trial grid: finish after ECO,,,-16.6,-184.5,8.8,0,0,,23063.9,mcr_block_ir_channel
block_16,mcr_block,41096,trial grid: finish after ECO,,,-7.5,-76.2,6.8,0,0,,23063.9,mcr_block_ir_channel
block_17,mcr_block,41096,trial grid: ECO with shorts,,,-3.4,-14.1,,,19,,23063.9,mcr_block_ir_channel
top_44,mcr_top,5272,trial clock structure: finish after ECO,20067,,-32.6,-1379.2,5.1,0,0,2506.7,154227.7,top-clock-structure
top_45,mcr_top,5272,finish after ECO,22206,,-19.0,-73.2,5.2,0,0,2908.8,154227.7,signoff
top_46,mcr_top,5272,trial last repair: finish after ECO,,,-38.5,,,0,,,154227.7,top-last-repair
top_47,mcr_top,5272,finish after ECO,22288,,6.1,0.0,5.1,0,0,2919.8,154227.7,top-last-repair
top_48,mcr_top,5272,trial clock wires: finish after ECO,22846,,0.4,0.0,-12.1,0,0,2930.2,154227.7,top-last-repair
top_49,mcr_top,5272,trial axi_clk trunk: finish after ECO,21882,,-246.9,-16870.6,4.8,0,0,2682.1,154227.7,top-last-repair
top_50,mcr_top,5272,trial scan_en free: ECO,,,-27.2,,,,,,154227.7,top-last-repair
top_51,mcr_top,5272,finish after ECO,22299,,6.5,0.0,5.2,0,0,2919.1,154227.7,top-last-repair
top_52,mcr_top,5272,trial clock wires: detailed route with markers,,,,,,,3141,,154227.7,top-last-repair
top_53,mcr_top,5272,finish after ECO,22299,,6.5,0.0,5.2,0,0,2919.1,154227.7,signoff
block_18,mcr_block,41096,trial grid: finish after ECO,,,-5.8,-9.5,9.1,0,0,,23063.9,mcr_block_ir_channel
block_19,mcr_block,41096,trial grid: ECO with markers,,,,,,,246,,23063.9,mcr_block_ir_channel
block_20,mcr_block,41096,trial grid: finish after ECO,,,-18.0,-365.0,,,2,,23063.9,mcr_block_ir_channel
block_21,mcr_block,41096,trial grid: ECO with markers,,,,,,,240,,23063.9,mcr_block_ir_channel
block_22,mcr_block,41096,trial grid: finish after ECO,,,-45.3,-321.1,,,0,,23063.9,mcr_block_ir_channel
block_23,mcr_block,41096,trial grid: finish after ECO,,,-13.9,-168.5,,,0,,23063.9,mcr_block_ir_channel
block_24,mcr_block,41096,trial grid: finish after ECO,,,-1.3,,,,0,,23063.9,mcr_block_ir_channel
block_25,mcr_block,41096,trial grid: ECO with markers,,,,,,,196,,23063.9,mcr_block_ir_channel
block_26,mcr_block,41096,trial grid: ECO with markers,,,,,,,186,,23063.9,mcr_block_ir_channel
block_27,mcr_block,41096,trial grid: finish after ECO,,,3.0,0.0,2.4,0,4,,23063.9,mcr_block_ir_channel
block_28,mcr_block,41096,trial grid: finish after ECO,,,-2.6,-5.8,5.1,0,0,,23063.9,mcr_block_ir_channel
block_29,mcr_block,41096,trial grid: finish after ECO,,,-28.3,-628.5,,,0,,23063.9,mcr_block_ir_channel
block_30,mcr_block,41096,trial grid: finish after ECO,,,-44.0,-448.6,,,0,,23063.9,mcr_block_ir_channel
ingress_12,mcr_ingress,10902,trial grid: finish after ECO,,,13.1,0.0,9.6,0,0,,11887.9,mcr_ingress_ir
ingress_13,mcr_ingress,10902,trial grid: finish after ECO,,,10.0,0.0,9.9,0,0,,11887.9,mcr_ingress_ir
ingress_14,mcr_ingress,10902,trial grid: finish after ECO,,,2.2,0.0,10.1,0,0,,11887.9,mcr_ingress_ir
ingress_15,mcr_ingress,10902,trial grid: finish after ECO,,,6.2,0.0,10.1,0,0,,11887.9,mcr_ingress_ir
ingress_16,mcr_ingress,10902,trial grid: finish after ECO,,,,,,0,0,,11887.9,mcr_ingress_ir
ingress_17,mcr_ingress,10902,trial grid: finish after ECO,,,12.5,0.0,10.2,0,0,,11887.9,mcr_ingress_ir
top_54,mcr_top,5272,trial on ingress_17: finish after ECO,20103,,-49.6,-13218.7,5.1,0,0,2429.2,154227.7,mcr_ingress_ir
top_55,mcr_top,5272,finish after ECO,22300,,-8.4,-8.4,5.2,0,0,2919.1,154227.7,signoff
top_56,mcr_top,5272,trial clock wires cut at 60 um in the last repair,22305,,-7.0,-7.0,5.1,0,0,2927.3,154227.7,top-clock-structure
top_57,mcr_top,5272,trial clock wires cut at 100 um in the last repair,22310,,-7.4,-7.4,5.1,0,0,2925.7,154227.7,top-clock-structure
top_58,mcr_top,5272,trial clock root between the passing-bus stages,19481,,-57.8,-2983.4,5.1,0,0,2377.2,154227.7,top-clock-structure
top_59,mcr_top,5272,trial both clocks through the middle root,19451,,-96.2,-4189.7,5.1,0,0,2500.2,154227.7,top-clock-structure
top_60,mcr_top,5272,trial full setup repair before the last repair: stopped at extraction,,,,,,,,,154227.7,top-clock-structure
ingress_18,mcr_ingress,10902,trial outline and grid: detailed route (ECO stopped in extraction),,,-79.7,-7723.3,,0,1018,,10333.4,mcr_ingress_pass
ingress_19,mcr_ingress,10902,trial outline and grid: finish after ECO,,,9.5,0.0,9.3,0,3,,10333.4,mcr_ingress_pass
ingress_20,mcr_ingress,10902,trial outline and grid: finish after ECO,,,,,,0,0,,10333.4,mcr_ingress_pass
ingress_21,mcr_ingress,10902,finish after ECO,17538,0.680,18.9,0.0,9.0,0,0,2700.6,10333.4,mcr_ingress_pass
top_61,mcr_top,5272,trial top_58 with pin buffers at partition outputs only,19293,,-32.4,-1118.6,5.1,0,0,2332.8,154227.7,top-clock-structure
top_62,mcr_top,5272,trial top_58 without pin buffers,19077,,-28.7,-1085.6,4.7,0,0,2306.5,154227.7,top-clock-structure
top_63,mcr_top,5272,trial top_61 with 100 um wire limit at the tree stage,20880,,-100.3,-9452.1,5.2,0,0,2372.9,154227.7,top-clock-structure
block_31,mcr_block,41096,trial grid: finish after ECO,,,-58.4,-195.0,,,0,,23063.9,mcr_block_ir_channel
block_32,mcr_block,41096,trial grid: finish after ECO,,,-18.8,-170.4,3.8,,0,,23063.9,mcr_block_ir_channel
block_33,mcr_block,41096,trial grid: finish after ECO,,,0.5,0.0,,,0,,23063.9,mcr_block_ir_channel
block_34,mcr_block,41096,trial ECO on block_32's routes,,,-13.3,-49.9,,,0,,23063.9,mcr_block_ir_channel
block_35,mcr_block,41096,trial ECO on block_32's routes,,,-7.1,-54.3,,,0,,23063.9,mcr_block_ir_channel
block_36,mcr_block,41096,trial grid: finish after ECO,,,-7.7,-51.1,,,0,,23063.9,mcr_block_ir_channel
block_37,mcr_block,41096,trial ECO on block_36's routes: finish,,,-0.3,-0.5,0.9,,0,,23063.9,mcr_block_ir_channel
block_38,mcr_block,41096,trial ECO on block_36's routes: finish,,,0.2,0.0,,,0,,23063.9,mcr_block_ir_channel
block_39,mcr_block,41096,finish after ECO,53306,0.671,1.3,0.0,7.4,,0,9584.6,23063.9,mcr_block_ir_channel
top_64,mcr_top,5272,trial on ingress_21 and block_11: finish after ECO,17795,,-80.7,-14163.9,5.2,0,0,2377.3,152679.0,top-partitions
top_65,mcr_top,5272,trial pin buffers at partition outputs only,17556,,-80.4,-9528.3,5.1,0,0,2315.0,152679.0,top-partitions
top_66,mcr_top,5272,trial without pin buffers,17522,,-35.9,-5697.8,5.1,0,0,2304.4,152679.0,top-partitions
top_67,mcr_top,5272,trial 80 um wire limit at the tree stage,20573,,-58.2,-24160.7,1.1,0,0,2323.5,152679.0,top-partitions
top_68,mcr_top,5272,trial nets over 60 um on M4 to M7: detailed route stopped,,,,,,,90115,,152679.0,top-partitions
top_69,mcr_top,5272,trial bus nets on M4 to M7: detailed route stopped,,,,,,,71740,,152679.0,top-partitions
top_70,mcr_top,5272,trial nets over 150 um on M4 to M7: finish after ECO,20284,,4.7,0.0,5.1,0,0,2505.2,152679.0,top-partitions
top_71,mcr_top,5272,finish after ECO,18205,,-35.9,-2792.3,3.8,0,0,2213.7,152679.0,top-partitions
top_72,mcr_top,5272,trial nets over 100 um on M4 to M7: detailed route stopped,,,,,,,81968,,152679.0,top-partitions
top_73,mcr_top,5272,trial long nets on M5 to M7: finish after ECO,18360,,-37.7,-2431.7,5.1,0,0,2231.5,152679.0,top-partitions
ingress_22,mcr_ingress,10902,finish after ECO with trimmed supply via landings,17538,0.680,18.9,0.0,9.0,0,0,2700.6,10333.4,mcr_ingress_landings
top_74,mcr_top,5272,trial station clock offsets: finish after ECO,18098,,-30.6,-982.9,5.0,0,0,2147.2,152679.0,top-spine-repeaters
top_75,mcr_top,5272,trial planned repeaters: finish after ECO,22749,,5.2,0.0,5.0,0,0,3122.6,152679.0,top-spine-repeaters
top_76,mcr_top,5272,trial top_75 on ingress_22: finish after ECO,22749,,5.2,0.0,5.0,0,0,3122.6,152679.0,top-spine-repeaters
top_77,mcr_top,5272,trial bridge over channel 1: finish after ECO,20259,,3.2,0.0,5.1,0,0,2991.3,152679.0,top-spine-repeaters
top_78,mcr_top,5272,trial clock wires cut before the balance: finish after ECO,21648,,-20.3,-1088.7,5.1,0,0,2983.8,152679.0,top-spine-repeaters
top_79,mcr_top,5272,finish after ECO,20141,,5.6,0.0,5.1,0,0,2980.7,152679.0,top-spine-repeaters
block_42,mcr_block,41007,trial SRAM clock gates and SLVT bus input buffers: finish after ECO,53818,0.671,3.9,0.0,0.1,0,0,9631.8,23135.8,power-sram-gates
ingress_23,mcr_ingress,10964,trial SRAM clock gates: finish after ECO,18285,0.729,9.8,0.0,9.2,0,0,2771.0,10333.4,power-sram-gates
top_80,mcr_top,5272,trial on block_42 and ingress_23: finish after ECO,20843,,-32.0,,5.2,0,0,2990.7,152679.0,power-sram-gates
top_81,mcr_top,5272,trial top_80 with long clock wires cut before the routed balance: finish after ECO,20172,,-3.1,,-5.4,0,0,2955.1,152679.0,power-sram-gates
top_82,mcr_top,5272,trial top_81 with a second balance round on the routed trees: finish after ECO,,,-10.7,,,0,,,152679.0,power-sram-gates
top_83,mcr_top,5272,trial top_81 with delay stages on the early leaves of u_pb_stage1: finish after ECO,20208,,1.7,0.0,5.1,0,0,,152679.0,power-sram-gates
top_84,mcr_top,5272,trial top_83 with clock buffers at most 80 um apart: finish after ECO,18053,,6.5,,,0,0,,152679.0,power-sram-gates
top_85,mcr_top,5272,trial top_84 with the scan enable repair on routed wires: finish after ECO,18062,,6.1,,,0,0,,152679.0,power-sram-gates
