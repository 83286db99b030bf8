instance,kind,level,whole_cycles,whole_clock_cycles,whole_reads,whole_writes,whole_accessed_cycles,full_rate_cycles,full_rate_clock_cycles,full_rate_reads,full_rate_writes,full_rate_accessed_cycles,idle_cycles,idle_clock_cycles,idle_reads,idle_writes,idle_accessed_cycles
u_context_table.g_bank[0].u_ram.u_ram,fakeram7_2048x39,top,44929,44929,416,2464,2880,3663,3663,303,305,608,487,487,0,0,0
u_context_table.g_bank[1].u_ram.u_ram,fakeram7_2048x39,top,44929,44929,352,2400,2752,3663,3663,256,252,508,487,487,0,0,0
u_expander.u_ram.u_ram,fakeram7_2048x39,top,44929,44929,624,14,638,3663,3663,451,0,451,487,487,0,0,0
u_report_fifo.u_ram.u_ram,fakeregfile_64x64,top,44929,44929,624,624,1137,3663,3663,450,450,818,487,487,0,0,0
u_slice0.g_bank[0].u_bank.u_low,fakeram_256x64,u_slice0,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice0.g_bank[0].u_bank.u_high,fakeram_256x64,u_slice0,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice0.g_bank[1].u_bank.u_low,fakeram_256x64,u_slice0,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice0.g_bank[1].u_bank.u_high,fakeram_256x64,u_slice0,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice0.g_lane[0].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice0,44929,44929,4896,32,4928,3663,3663,3647,0,3647,487,487,0,0,0
u_slice0.g_lane[0].u_lane.u_root.u_ram,fakeram7_256x32,u_slice0,44929,44929,4897,256,5153,3663,3663,3647,0,3647,487,487,0,0,0
u_slice0.g_lane[0].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice0,44929,44929,4896,32,4928,3663,3663,3647,0,3647,487,487,0,0,0
u_slice0.g_lane[1].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice0,44929,44929,4872,32,4904,3663,3663,3637,0,3637,487,487,0,0,0
u_slice0.g_lane[1].u_lane.u_root.u_ram,fakeram7_256x32,u_slice0,44929,44929,4872,256,5128,3663,3663,3637,0,3637,487,487,0,0,0
u_slice0.g_lane[1].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice0,44929,44929,4872,32,4904,3663,3663,3637,0,3637,487,487,0,0,0
u_slice0.u_stage.u_low,fakeregfile_128x64,u_slice0,44929,44929,1221,1221,2149,3663,3663,910,917,1594,487,487,0,0,0
u_slice0.u_stage.u_high,fakeregfile_128x64,u_slice0,44929,44929,1221,1221,2149,3663,3663,910,917,1594,487,487,0,0,0
u_slice1.g_bank[0].u_bank.u_low,fakeram_256x64,u_slice1,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice1.g_bank[0].u_bank.u_high,fakeram_256x64,u_slice1,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice1.g_bank[1].u_bank.u_low,fakeram_256x64,u_slice1,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice1.g_bank[1].u_bank.u_high,fakeram_256x64,u_slice1,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice1.g_lane[0].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice1,44929,44929,4840,32,4872,3663,3663,3630,0,3630,487,487,0,0,0
u_slice1.g_lane[0].u_lane.u_root.u_ram,fakeram7_256x32,u_slice1,44929,44929,4840,256,5096,3663,3663,3630,0,3630,487,487,0,0,0
u_slice1.g_lane[0].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice1,44929,44929,4840,32,4872,3663,3663,3630,0,3630,487,487,0,0,0
u_slice1.g_lane[1].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice1,44929,44929,4928,32,4960,3663,3663,3648,0,3648,487,487,0,0,0
u_slice1.g_lane[1].u_lane.u_root.u_ram,fakeram7_256x32,u_slice1,44929,44929,4928,256,5184,3663,3663,3648,0,3648,487,487,0,0,0
u_slice1.g_lane[1].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice1,44929,44929,4928,32,4960,3663,3663,3648,0,3648,487,487,0,0,0
u_slice1.u_stage.u_low,fakeregfile_128x64,u_slice1,44929,44929,1221,1221,2144,3663,3663,913,917,1603,487,487,0,0,0
u_slice1.u_stage.u_high,fakeregfile_128x64,u_slice1,44929,44929,1221,1221,2144,3663,3663,913,917,1603,487,487,0,0,0
u_slice2.g_bank[0].u_bank.u_low,fakeram_256x64,u_slice2,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice2.g_bank[0].u_bank.u_high,fakeram_256x64,u_slice2,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice2.g_bank[1].u_bank.u_low,fakeram_256x64,u_slice2,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice2.g_bank[1].u_bank.u_high,fakeram_256x64,u_slice2,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice2.g_lane[0].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice2,44929,44929,4856,32,4888,3663,3663,3658,0,3658,487,487,0,0,0
u_slice2.g_lane[0].u_lane.u_root.u_ram,fakeram7_256x32,u_slice2,44929,44929,4856,256,5112,3663,3663,3658,0,3658,487,487,0,0,0
u_slice2.g_lane[0].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice2,44929,44929,4856,32,4888,3663,3663,3658,0,3658,487,487,0,0,0
u_slice2.g_lane[1].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice2,44929,44929,4912,32,4944,3663,3663,3621,0,3621,487,487,0,0,0
u_slice2.g_lane[1].u_lane.u_root.u_ram,fakeram7_256x32,u_slice2,44929,44929,4912,256,5168,3663,3663,3621,0,3621,487,487,0,0,0
u_slice2.g_lane[1].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice2,44929,44929,4912,32,4944,3663,3663,3621,0,3621,487,487,0,0,0
u_slice2.u_stage.u_low,fakeregfile_128x64,u_slice2,44929,44929,1221,1221,2155,3663,3663,912,912,1610,487,487,0,0,0
u_slice2.u_stage.u_high,fakeregfile_128x64,u_slice2,44929,44929,1221,1221,2155,3663,3663,912,912,1610,487,487,0,0,0
u_slice3.g_bank[0].u_bank.u_low,fakeram_256x64,u_slice3,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice3.g_bank[0].u_bank.u_high,fakeram_256x64,u_slice3,44929,44929,0,9,9,3663,3663,0,0,0,487,487,0,0,0
u_slice3.g_bank[1].u_bank.u_low,fakeram_256x64,u_slice3,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice3.g_bank[1].u_bank.u_high,fakeram_256x64,u_slice3,44929,44929,0,10,10,3663,3663,0,0,0,487,487,0,0,0
u_slice3.g_lane[0].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice3,44929,44929,4848,32,4880,3663,3663,3628,0,3628,487,487,0,0,0
u_slice3.g_lane[0].u_lane.u_root.u_ram,fakeram7_256x32,u_slice3,44929,44929,4849,256,5105,3663,3663,3628,0,3628,487,487,0,0,0
u_slice3.g_lane[0].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice3,44929,44929,4848,32,4880,3663,3663,3628,0,3628,487,487,0,0,0
u_slice3.g_lane[1].u_lane.u_first_map.u_ram,fakeram_32x46,u_slice3,44929,44929,4920,32,4952,3663,3663,3647,0,3647,487,487,0,0,0
u_slice3.g_lane[1].u_lane.u_root.u_ram,fakeram7_256x32,u_slice3,44929,44929,4921,256,5177,3663,3663,3647,0,3647,487,487,0,0,0
u_slice3.g_lane[1].u_lane.u_second_map.u_ram,fakeram_32x46,u_slice3,44929,44929,4920,32,4952,3663,3663,3647,0,3647,487,487,0,0,0
u_slice3.u_stage.u_low,fakeregfile_128x64,u_slice3,44929,44929,1221,1221,2143,3663,3663,909,917,1595,487,487,0,0,0
u_slice3.u_stage.u_high,fakeregfile_128x64,u_slice3,44929,44929,1221,1221,2143,3663,3663,909,917,1595,487,487,0,0,0
