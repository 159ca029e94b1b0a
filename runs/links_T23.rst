.. Written by scripts/link_table.py from the links of run T23

Long links of grassquit_eis
===========================

The table lists every one-cycle register-to-register path of grassquit_eis whose ends lie more than 150 um apart, measured as the Manhattan distance between the start's data output pin and the endpoint's data pin. It was read from 6_final.odb with extracted (6_final_slow.spef), propagated clocks, in func mode at the slow corner. Each path is the worst one from its start pin to its endpoint. Paths from or to ports, path delays across the clock domains and scan shift hops are left out.

The search took 12354 start pins to 732178 path ends in 25.377 s, and found 3045 links. The CSV beside this file holds every path. Here the paths are joined by their start and end registers (or lane and memory pins), with the bits of a bus counted together.

Summary
-------

====================  =====  ============  ==============  ================  ==============================================================================================================================
Group                 Paths  Longest (um)  Its slack (ps)  Worst slack (ps)  Longest path
====================  =====  ============  ==============  ================  ==============================================================================================================================
fill                  805    304.0         278.6           127.6             u_fill_relay.out_data[114]$_DFF_P_/QN to u_lane3/fill_data[114]
coordinates           0
hints                 0
tile requests         162    549.1         239.9           151.9             u_datapath.g_lane[3].u_fetch_queue.fetch_credit$_SDFF_PP0_/QN to u_lane3/fetch_credit
configuration         327    498.3         265.2           130.5             u_control.u_register_file.walk_enable$_SDFFE_PP0P_/QN to u_datapath.g_lane[3].u_link.walk_enable$_DFF_P_/D
reset                 680    554.2         235.2           160.3             u_control.u_top_reset_pipeline.stages[2]$_DFF_P_/QN to u_datapath.g_lane[3].u_sample_port.sample_last$_SDFFE_PP0P_/D
status                59     540.9         198.2           173.2             u_datapath.g_lane[3].u_sample_port.count[1]$_SDFF_PP0_/QN to u_datapath.lane_busy[3]$_SDFF_PP0_/D
samples               166    251.3         242.7           150.5             u_lane1/sample_data[10] to u_datapath.g_lane[1].u_sample_port.sample_data[10]$_DFFE_PP_/D
vertex reads          363    488.6         222.3           147.6             u_control.u_vertex_store.vtx_rd_data[60]$_DFFE_PP_/QN to u_datapath.g_lane[3].u_link.client_data[60]$_DFF_P_/D
band state            273    501.9         391.1           150.9             u_control.u_row_tracker.row_index[26]$_SDFFE_PP0P_/QN to u_datapath.g_lane[3].u_link.row_index[26]$_DFF_P_/D
inside a walker       0
inside a shared unit  206    186.5         439.1           355.9             u_datapath.u_fill_engine.u_staging.u_ram/rd_out[221] to u_datapath.u_fill_engine.fill_data[221]$_DFFE_PP_/D
other                 4      153.3         560.3           452.6             u_control.u_mesh_evaluator.sequence_number[4]$_SDFFE_PP0P_/QN to u_control.u_keyframe_store.g_store[0].u_sram.u_ram/addr_in[5]
====================  =====  ============  ==============  ================  ==============================================================================================================================

Fill
----

===================================  ======================  =====  ============  ================
Start                                End                     Paths  Longest (um)  Worst slack (ps)
===================================  ======================  =====  ============  ================
u_fill_relay.out_data                u_lane3/fill_data       256    304.0         127.6
u_datapath.u_fill_engine.fill_data   u_fill_relay.out_data   256    297.8         229.1
u_datapath.u_fill_engine.fill_valid  u_fill_relay.out_valid  2      279.7         333.4
u_datapath.u_fill_engine.fill_row    u_fill_relay.out_row    4      277.9         324.6
u_datapath.u_fill_engine.fill_last   u_fill_relay.out_last   1      275.9         257.6
u_datapath.u_fill_engine.fill_line   u_fill_relay.out_line   5      275.4         340.5
u_datapath.u_fill_engine.fill_data   u_lane1/fill_data       256    264.4         153.4
u_fill_relay.out_line                u_lane3/fill_line       5      263.7         187.7
u_fill_relay.out_last                u_lane3/fill_last       1      253.1         249.7
u_datapath.u_fill_engine.fill_line   u_lane1/fill_line       5      249.8         176.1
u_fill_relay.out_row                 u_lane3/fill_row        4      238.4         219.3
u_datapath.u_fill_engine.fill_last   u_lane1/fill_last       1      234.6         192.6
u_fill_relay.out_valid               u_lane3/fill_valid      1      233.5         199.8
u_datapath.u_fill_engine.fill_row    u_lane1/fill_row        4      229.8         192.0
u_datapath.u_fill_engine.fill_valid  u_lane1/fill_valid      1      229.8         295.6
u_fill_relay.out_data                u_lane2/fill_data       3      161.4         352.1
===================================  ======================  =====  ============  ================

Tile requests
-------------

===============================================  ================================================  =====  ============  ================
Start                                            End                                               Paths  Longest (um)  Worst slack (ps)
===============================================  ================================================  =====  ============  ================
u_datapath.g_lane[3].u_fetch_queue.fetch_credit  u_lane3/fetch_credit                              1      549.1         239.9
u_lane3/fetch_valid                              u_datapath.g_lane[3].u_fetch_queue.capture_valid  1      543.3         287.0
u_lane3/fetch_tile_y                             u_datapath.g_lane[3].u_fetch_queue.capture        9      532.0         209.3
u_lane3/fetch_plane                              u_datapath.g_lane[3].u_fetch_queue.capture        1      527.9         214.1
u_lane3/fetch_valid                              u_datapath.g_lane[3].u_fetch_queue.capture        26     524.7         286.0
u_lane3/fetch_demand                             u_datapath.g_lane[3].u_fetch_queue.capture        1      520.7         277.2
u_lane3/fetch_line                               u_datapath.g_lane[3].u_fetch_queue.capture        5      518.3         183.5
u_lane3/fetch_tile_x                             u_datapath.g_lane[3].u_fetch_queue.capture        9      517.5         189.4
u_lane3/fetch_frame                              u_datapath.g_lane[3].u_fetch_queue.capture        1      511.3         206.7
u_datapath.g_lane[2].u_fetch_queue.fetch_credit  u_lane2/fetch_credit                              1      408.2         238.6
u_lane2/fetch_valid                              u_datapath.g_lane[2].u_fetch_queue.capture_valid  1      400.4         213.5
u_lane2/fetch_tile_y                             u_datapath.g_lane[2].u_fetch_queue.capture        9      394.4         151.9
u_lane2/fetch_plane                              u_datapath.g_lane[2].u_fetch_queue.capture        1      389.0         326.1
u_lane2/fetch_valid                              u_datapath.g_lane[2].u_fetch_queue.capture        26     385.8         245.2
u_lane2/fetch_demand                             u_datapath.g_lane[2].u_fetch_queue.capture        1      380.6         198.6
u_lane2/fetch_line                               u_datapath.g_lane[2].u_fetch_queue.capture        5      379.4         277.2
u_lane2/fetch_tile_x                             u_datapath.g_lane[2].u_fetch_queue.capture        9      378.8         168.6
u_lane2/fetch_frame                              u_datapath.g_lane[2].u_fetch_queue.capture        1      367.0         300.0
u_datapath.g_lane[1].u_fetch_queue.fetch_credit  u_lane1/fetch_credit                              1      265.2         279.1
u_lane1/fetch_valid                              u_datapath.g_lane[1].u_fetch_queue.capture_valid  1      258.1         330.7
u_lane1/fetch_tile_y                             u_datapath.g_lane[1].u_fetch_queue.capture        9      250.2         184.5
u_lane1/fetch_plane                              u_datapath.g_lane[1].u_fetch_queue.capture        1      244.5         308.1
u_lane1/fetch_valid                              u_datapath.g_lane[1].u_fetch_queue.capture        26     242.0         311.5
u_lane1/fetch_line                               u_datapath.g_lane[1].u_fetch_queue.capture        5      237.1         196.4
u_lane1/fetch_tile_x                             u_datapath.g_lane[1].u_fetch_queue.capture        9      236.6         203.6
u_lane1/fetch_demand                             u_datapath.g_lane[1].u_fetch_queue.capture        1      233.6         428.2
u_lane1/fetch_frame                              u_datapath.g_lane[1].u_fetch_queue.capture        1      227.7         274.3
===============================================  ================================================  =====  ============  ================

Configuration
-------------

============================================  =========================================  =====  ============  ================
Start                                         End                                        Paths  Longest (um)  Worst slack (ps)
============================================  =========================================  =====  ============  ================
u_control.u_register_file.walk_enable         u_datapath.g_lane[3].u_link.walk_enable    1      498.3         265.2
u_control.u_register_file.g_frame[0].stripes  u_datapath.g_lane[3].u_link.frame_stripes  5      490.1         162.8
u_control.u_register_file.g_frame[0].bands    u_datapath.g_lane[3].u_link.frame_bands    8      488.4         219.2
u_control.u_register_file.g_frame[1].bands    u_datapath.g_lane[3].u_link.frame_bands    8      483.8         180.4
u_control.u_register_file.g_frame[1].stripes  u_datapath.g_lane[3].u_link.frame_stripes  5      475.4         239.5
u_control.u_register_file.walk_enable         u_datapath.g_lane[2].u_link.walk_enable    1      355.4         338.3
u_control.u_register_file.g_frame[0].stripes  u_datapath.g_lane[2].u_link.frame_stripes  5      348.5         240.2
u_control.u_register_file.g_frame[0].bands    u_datapath.g_lane[2].u_link.frame_bands    8      346.4         308.7
u_control.u_register_file.g_frame[1].bands    u_datapath.g_lane[2].u_link.frame_bands    8      341.4         269.1
u_control.u_register_file.g_frame[1].stripes  u_datapath.g_lane[2].u_link.frame_stripes  5      333.6         339.1
u_datapath.lane_cfg_data                      u_lane3/cfg_data                           32     318.3         168.2
u_datapath.lane_cfg_addr                      u_lane3/cfg_addr                           5      309.3         228.7
u_datapath.lane_cfg_valid                     u_lane3/cfg_valid                          1      284.8         252.3
u_control.u_register_file.cfg_data            u_datapath.lane_cfg_data                   62     251.4         271.8
u_control.u_register_file.cfg_valid           u_datapath.lane_cfg_data                   64     251.0         409.2
u_datapath.lane_cfg_data                      u_lane2/cfg_data                           32     247.4         130.5
u_control.u_register_file.cfg_valid           u_datapath.lane_cfg_addr                   9      239.5         434.9
u_control.u_register_file.cfg_valid           u_datapath.lane_cfg_valid                  2      239.4         385.4
u_datapath.lane_cfg_addr                      u_lane2/cfg_addr                           5      237.1         191.3
u_control.u_register_file.cfg_addr            u_datapath.lane_cfg_addr                   8      229.4         292.2
u_datapath.lane_cfg_valid                     u_lane2/cfg_valid                          1      212.2         253.9
u_control.u_register_file.walk_enable         u_datapath.g_lane[1].u_link.walk_enable    1      211.6         498.7
u_control.u_register_file.g_frame[0].stripes  u_datapath.g_lane[1].u_link.frame_stripes  5      205.9         416.8
u_control.u_register_file.g_frame[0].bands    u_datapath.g_lane[1].u_link.frame_bands    8      203.7         473.4
u_control.u_register_file.g_frame[1].bands    u_datapath.g_lane[1].u_link.frame_bands    8      199.0         428.5
u_control.u_register_file.g_frame[1].stripes  u_datapath.g_lane[1].u_link.frame_stripes  5      191.0         499.5
u_datapath.lane_cfg_data                      u_lane1/cfg_data                           22     174.6         210.3
u_datapath.lane_cfg_addr                      u_lane1/cfg_addr                           3      167.8         238.0
============================================  =========================================  =====  ============  ================

Reset
-----

=====================================  ======================================================  =====  ============  ================
Start                                  End                                                     Paths  Longest (um)  Worst slack (ps)
=====================================  ======================================================  =====  ============  ================
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.sample_last          1      554.2         235.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.count                4      554.0         270.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.read_select          5      553.9         271.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.write_select         5      550.3         252.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.sample_valid         1      548.8         216.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.credit_return         1      541.3         308.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.hint_valid            1      539.1         307.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.state                 3      532.5         260.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.stale                 1      532.1         263.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.credits               3      531.5         257.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.walk_tile_row         9      531.0         228.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.begun                 1      530.3         260.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_sample_port.lane_credit          1      529.9         160.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.credit_return             1      529.0         176.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.segment                   2      528.8         321.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.limit_y                   13     527.5         187.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.walk_first            1      526.8         322.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.receive_count         3      526.3         244.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.coord_valid               1      526.3         265.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.credits                   4      525.8         286.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.walk_plane            1      525.6         267.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_bands             8      524.8         269.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.row                       5      524.4         259.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_frame             1      521.6         267.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_stripes           5      521.0         269.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.coord_last                1      520.1         298.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.limit_x                   13     519.7         189.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_frame_end         1      515.7         275.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.band_done                 1      512.9         304.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.clamp_valid               1      511.6         288.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_stripe               5      511.6         275.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_plane                1      511.5         268.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_band_end          1      511.4         359.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_link.send_valid                  2      509.3         353.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_stripes              5      508.7         299.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.band_done_slot            2      508.2         375.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_first_vertex         8      508.2         297.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.state                     7      507.4         298.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.column                    6      506.9         230.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.coord_frame_end           1      505.4         253.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_plane             1      503.6         260.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.load_select               6      501.9         300.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_vertex            8      500.8         294.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.current_slot              2      497.1         287.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.issue_count               3      496.8         309.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_prefetcher.issue_count           3      494.2         314.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_sequence             9      493.2         223.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_row                  8      488.6         374.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_slot                 2      486.2         376.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_parity_known         1      486.1         385.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_parity               1      485.1         372.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_bands                8      484.1         270.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_open                 1      484.0         362.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_last_band            1      483.5         423.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_walker.next_frame                1      483.2         324.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_link.client_valid                2      473.7         258.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[3].u_link.credit                      2      471.4         437.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.sample_last          1      445.8         493.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.read_select          5      442.5         460.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.sample_valid         1      441.4         380.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.write_select         5      440.9         350.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.count                4      439.1         430.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_sample_port.lane_credit          1      433.9         464.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.sample_valid         1      424.1         414.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.sample_last          1      424.0         471.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.write_select         5      422.9         390.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.count                4      422.8         416.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.read_select          5      422.2         459.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_sample_port.lane_credit          1      409.8         459.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.credit_return         1      408.0         508.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.credits                   4      401.7         420.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.hint_valid            1      399.7         507.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.state                 3      399.4         384.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.credits               3      399.0         382.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.stale                 1      398.9         508.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.receive_count         3      398.2         340.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.row                       5      398.0         344.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.credit_return             1      397.0         420.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.walk_tile_row         9      395.5         302.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.limit_y                   13     395.5         263.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.begun                 1      395.4         386.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_bands             8      394.9         203.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.segment                   2      394.4         505.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.walk_plane            1      392.6         203.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.walk_first            1      392.6         461.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.coord_valid               1      391.2         348.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_frame             1      389.3         202.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.coord_last                1      387.7         366.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_stripes           5      387.0         178.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.clamp_valid               1      386.5         341.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.band_done                 1      386.4         363.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.limit_x                   13     386.1         268.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_stripe               5      372.3         235.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.coord_frame_end           1      371.1         302.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_first_vertex         8      369.7         294.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_stripes              5      369.0         296.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_vertex            8      368.7         235.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.band_done_slot            2      368.4         468.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.state                     7      368.1         286.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.column                    6      366.2         269.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_link.send_valid                  2      366.2         439.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_plane             1      361.4         281.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.load_select               6      359.6         220.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_band_end          1      359.1         324.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_plane                1      358.4         392.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_prefetcher.issue_count           3      356.1         347.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.issue_count               3      355.8         263.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_sequence             9      353.0         221.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_slot              2      348.8         276.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_slot                 2      347.9         488.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_open                 1      347.3         411.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.current_frame_end         1      346.4         254.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_row                  8      345.6         257.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_parity_known         1      345.5         347.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_parity               1      345.1         342.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_last_band            1      343.7         458.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_bands                8      343.4         254.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_walker.next_frame                1      341.7         287.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_link.client_valid                2      331.9         310.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[2].u_link.credit                      2      328.2         399.0
u_control.u_top_reset_pipeline.stages  u_fill_relay.out_valid                                  2      296.3         416.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.limit_x                   13     272.1         338.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.row                       5      268.6         408.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.state                 3      266.2         398.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.stale                 1      266.1         552.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.receive_count         3      264.8         368.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_stripes           5      264.7         362.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.walk_plane            1      264.3         365.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.begun                 1      263.7         415.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.credits               3      263.6         409.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.segment                   2      263.1         560.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_bands             8      261.6         359.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.credit_return         1      261.2         550.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.limit_y                   13     260.0         331.2
u_control.u_top_reset_pipeline.stages  u_datapath.lane_cfg_valid                               2      259.2         373.9
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.credits                   4      258.8         393.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_frame             1      257.7         363.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.hint_valid            1      254.6         558.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.clamp_valid               1      252.9         389.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.walk_tile_row         9      252.5         308.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.coord_valid               1      250.5         503.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.credit_return             1      248.8         467.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.walk_first            1      240.4         557.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.coord_last                1      239.2         473.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.state                     7      237.1         381.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_plane             1      236.8         377.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.load_select               6      236.4         441.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.column                    6      225.2         326.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_link.send_valid                  2      222.3         411.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.coord_frame_end           1      219.5         354.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.band_done_slot            2      213.5         395.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_sequence             9      211.7         320.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_vertex            8      210.0         419.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_plane                1      209.7         500.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_frame_end         1      209.5         423.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_band_end          1      209.1         428.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.issue_count               3      208.1         405.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.current_slot              2      206.8         424.6
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_slot                 2      206.4         302.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_last_band            1      205.9         362.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_stripe               5      204.8         369.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_open                 1      204.6         422.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_row                  8      204.4         362.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_parity_known         1      203.8         526.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_parity               1      203.6         480.0
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_first_vertex         8      203.1         355.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_stripes              5      202.8         365.4
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_bands                8      201.4         328.2
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_prefetcher.issue_count           3      195.8         382.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.next_frame                1      195.1         352.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_link.client_valid                2      190.2         415.5
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_walker.band_done                 1      187.2         356.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[1].u_link.credit                      2      185.7         369.3
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[0].u_sample_port.count                4      180.1         447.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[0].u_sample_port.sample_valid         1      178.9         615.1
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[0].u_sample_port.sample_last          1      178.1         441.7
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[0].u_sample_port.read_select          5      177.0         408.8
u_control.u_top_reset_pipeline.stages  u_datapath.g_lane[0].u_sample_port.write_select         5      176.6         467.8
u_control.u_reset_sync.stage2          u_datapath.u_fill_engine.port_data                      74     173.6         354.9
u_control.u_reset_sync.stage2          u_control.g_lane_reset[3].u_lane_reset_pipeline.stages  1      155.5         396.6
=====================================  ======================================================  =====  ============  ================

Status
------

===============================================  ====================  =====  ============  ================
Start                                            End                   Paths  Longest (um)  Worst slack (ps)
===============================================  ====================  =====  ============  ================
u_datapath.g_lane[3].u_sample_port.count         u_datapath.lane_busy  4      540.9         177.1
u_datapath.g_lane[3].u_sample_port.sample_valid  u_datapath.lane_busy  1      540.0         173.2
u_datapath.g_lane[3].u_walker.credits            u_datapath.lane_busy  4      515.1         215.2
u_datapath.g_lane[3].u_walker.coord_valid        u_datapath.lane_busy  1      511.6         218.5
u_datapath.g_lane[3].u_walker.clamp_valid        u_datapath.lane_busy  1      495.3         176.3
u_datapath.g_lane[3].u_walker.state              u_datapath.lane_busy  7      489.2         207.8
u_datapath.g_lane[2].u_sample_port.sample_valid  u_datapath.lane_busy  1      422.8         256.8
u_datapath.g_lane[2].u_sample_port.count         u_datapath.lane_busy  4      422.4         213.4
u_datapath.g_lane[1].u_sample_port.count         u_datapath.lane_busy  4      405.4         229.1
u_datapath.g_lane[1].u_sample_port.sample_valid  u_datapath.lane_busy  1      404.9         274.2
u_datapath.g_lane[2].u_walker.credits            u_datapath.lane_busy  4      385.0         295.6
u_datapath.g_lane[2].u_walker.coord_valid        u_datapath.lane_busy  1      374.4         263.5
u_datapath.g_lane[2].u_walker.clamp_valid        u_datapath.lane_busy  1      369.8         246.5
u_datapath.g_lane[2].u_walker.state              u_datapath.lane_busy  7      349.6         247.3
u_datapath.g_lane[1].u_walker.credits            u_datapath.lane_busy  4      241.5         436.1
u_datapath.g_lane[1].u_walker.coord_valid        u_datapath.lane_busy  1      239.5         402.6
u_datapath.g_lane[1].u_walker.clamp_valid        u_datapath.lane_busy  1      237.7         391.1
u_datapath.g_lane[1].u_walker.state              u_datapath.lane_busy  7      219.6         404.2
u_datapath.g_lane[0].u_sample_port.sample_valid  u_datapath.lane_busy  1      187.8         251.6
u_datapath.g_lane[0].u_sample_port.count         u_datapath.lane_busy  4      185.2         234.4
===============================================  ====================  =====  ============  ================

Samples
-------

==============================================  ===============================================  =====  ============  ================
Start                                           End                                              Paths  Longest (um)  Worst slack (ps)
==============================================  ===============================================  =====  ============  ================
u_lane1/sample_data                             u_datapath.g_lane[1].u_sample_port.sample_data   10     251.3         157.8
u_lane1/sample_last                             u_datapath.g_lane[1].u_sample_port.sample_last   1      248.5         216.3
u_lane1/sample_data                             u_datapath.g_lane[1].u_sample_port.entries       50     248.5         150.5
u_lane1/sample_last                             u_datapath.g_lane[1].u_sample_port.entries       5      245.6         202.7
u_lane1/sample_valid                            u_datapath.g_lane[1].u_sample_port.sample_valid  1      243.7         319.0
u_lane1/sample_valid                            u_datapath.g_lane[1].u_sample_port.entries       85     242.9         236.0
u_lane1/sample_valid                            u_datapath.g_lane[1].u_sample_port.write_select  5      242.5         260.2
u_lane1/sample_valid                            u_datapath.g_lane[1].u_sample_port.count         4      242.4         220.6
u_datapath.g_lane[1].u_sample_port.lane_credit  u_lane1/sample_credit                            1      229.6         236.9
u_lane0/sample_data                             u_datapath.g_lane[0].u_sample_port.sample_data   4      152.5         241.1
==============================================  ===============================================  =====  ============  ================

Vertex reads
------------

===============================================  ========================================================  =====  ============  ================
Start                                            End                                                       Paths  Longest (um)  Worst slack (ps)
===============================================  ========================================================  =====  ============  ================
u_control.u_vertex_store.vtx_rd_data             u_datapath.g_lane[3].u_link.client_data                   64     488.6         147.6
u_datapath.g_lane[3].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_index                   16     487.0         273.5
u_datapath.g_lane[3].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_slot                    4      486.6         275.6
u_datapath.g_lane[3].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_valid                   2      481.1         255.6
u_datapath.g_lane[3].u_link.send_index           u_datapath.u_vertex_arbiter.entry_index                   16     471.8         183.5
u_control.u_vertex_store.vtx_rd_valid            u_datapath.g_lane[3].u_link.client_valid                  2      469.4         310.1
u_datapath.g_lane[3].u_link.send_slot            u_datapath.u_vertex_arbiter.entry_slot                    4      460.2         170.6
u_datapath.u_vertex_arbiter.return_second_valid  u_datapath.g_lane[3].u_link.client_valid                  2      448.0         265.4
u_datapath.u_vertex_arbiter.client_credit        u_datapath.g_lane[3].u_link.credit                        2      447.7         174.8
u_datapath.u_vertex_arbiter.return_second_owner  u_datapath.g_lane[3].u_link.client_valid                  6      446.7         249.0
u_control.u_vertex_store.vtx_rd_data             u_datapath.g_lane[2].u_link.client_data                   64     346.4         233.1
u_datapath.g_lane[2].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_index                   16     345.0         242.3
u_datapath.g_lane[2].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_slot                    4      343.8         245.1
u_datapath.g_lane[2].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_valid                   2      339.1         221.8
u_datapath.g_lane[2].u_link.send_index           u_datapath.u_vertex_arbiter.entry_index                   16     328.6         175.2
u_control.u_vertex_store.vtx_rd_valid            u_datapath.g_lane[2].u_link.client_valid                  2      327.6         329.5
u_datapath.g_lane[2].u_link.send_slot            u_datapath.u_vertex_arbiter.entry_slot                    4      321.3         233.7
u_datapath.u_vertex_arbiter.return_second_valid  u_datapath.g_lane[2].u_link.client_valid                  2      306.1         284.8
u_datapath.u_vertex_arbiter.return_second_owner  u_datapath.g_lane[2].u_link.client_valid                  6      304.9         250.1
u_datapath.u_vertex_arbiter.client_credit        u_datapath.g_lane[2].u_link.credit                        2      304.3         265.7
u_control.u_vertex_store.vtx_rd_data             u_datapath.g_lane[1].u_link.client_data                   64     204.5         443.1
u_datapath.g_lane[1].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_index                   16     200.6         304.3
u_datapath.g_lane[1].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_slot                    4      200.6         298.2
u_datapath.g_lane[1].u_link.send_valid           u_datapath.u_vertex_arbiter.entry_valid                   2      195.2         329.9
u_datapath.g_lane[1].u_link.send_index           u_datapath.u_vertex_arbiter.entry_index                   16     187.4         242.5
u_control.u_vertex_store.vtx_rd_valid            u_datapath.g_lane[1].u_link.client_valid                  2      185.3         359.6
u_datapath.g_lane[1].u_link.send_slot            u_datapath.u_vertex_arbiter.entry_slot                    4      174.8         325.2
u_datapath.u_vertex_arbiter.return_second_valid  u_datapath.g_lane[1].u_link.client_valid                  2      164.5         301.0
u_datapath.u_vertex_arbiter.vtx_rd_index         u_control.u_vertex_store.g_store[0].u_sram.u_ram/addr_in  8      163.3         282.2
u_datapath.u_vertex_arbiter.return_second_owner  u_datapath.g_lane[1].u_link.client_valid                  6      163.2         387.7
u_datapath.u_vertex_arbiter.client_credit        u_datapath.g_lane[1].u_link.credit                        2      162.4         471.6
u_datapath.u_vertex_arbiter.vtx_rd_req           u_control.u_vertex_store.g_store[0].u_sram.u_ram/ce_in    1      155.6         398.4
===============================================  ========================================================  =====  ============  ================

Band state
----------

============================================  ========================================  =====  ============  ================
Start                                         End                                       Paths  Longest (um)  Worst slack (ps)
============================================  ========================================  =====  ============  ================
u_control.u_row_tracker.row_index             u_datapath.g_lane[3].u_link.row_index     32     501.9         181.2
u_control.u_row_tracker.row_sequence          u_datapath.g_lane[3].u_link.row_sequence  36     500.5         150.9
u_datapath.g_lane[3].u_walker.band_done       u_datapath.band_done                      1      495.9         210.5
u_control.u_row_tracker.row_last              u_datapath.g_lane[3].u_link.row_last      4      495.4         173.8
u_datapath.g_lane[3].u_walker.band_done_slot  u_datapath.band_done_slot                 2      489.8         251.2
u_control.u_row_tracker.row_frame             u_datapath.g_lane[3].u_link.row_frame     4      474.5         284.8
u_control.u_row_tracker.row_valid             u_datapath.g_lane[3].u_link.band_go       8      463.0         182.4
u_control.u_row_tracker.band_ready            u_datapath.g_lane[3].u_link.band_go       4      456.3         271.6
u_datapath.g_lane[2].u_walker.band_done       u_datapath.band_done                      1      369.4         346.4
u_control.u_row_tracker.row_index             u_datapath.g_lane[2].u_link.row_index     32     358.7         264.9
u_control.u_row_tracker.row_sequence          u_datapath.g_lane[2].u_link.row_sequence  36     358.5         252.6
u_control.u_row_tracker.row_last              u_datapath.g_lane[2].u_link.row_last      4      351.2         274.5
u_datapath.g_lane[2].u_walker.band_done_slot  u_datapath.band_done_slot                 2      346.5         250.5
u_control.u_row_tracker.row_frame             u_datapath.g_lane[2].u_link.row_frame     4      333.6         332.8
u_control.u_row_tracker.row_valid             u_datapath.g_lane[2].u_link.band_go       8      321.0         277.3
u_control.u_row_tracker.band_ready            u_datapath.g_lane[2].u_link.band_go       4      314.8         352.6
u_control.u_row_tracker.row_index             u_datapath.g_lane[1].u_link.row_index     32     216.5         425.6
u_control.u_row_tracker.row_sequence          u_datapath.g_lane[1].u_link.row_sequence  36     214.9         395.1
u_control.u_row_tracker.row_last              u_datapath.g_lane[1].u_link.row_last      4      209.0         407.8
u_datapath.g_lane[1].u_walker.band_done_slot  u_datapath.band_done_slot                 2      190.5         491.9
u_control.u_row_tracker.row_frame             u_datapath.g_lane[1].u_link.row_frame     4      190.1         509.4
u_control.u_row_tracker.row_valid             u_datapath.g_lane[1].u_link.band_go       8      179.2         435.4
u_control.u_row_tracker.band_ready            u_datapath.g_lane[1].u_link.band_go       4      172.2         521.0
u_datapath.g_lane[1].u_walker.band_done       u_datapath.band_done                      1      168.8         477.3
============================================  ========================================  =====  ============  ================

Inside a shared unit
--------------------

===============================================  ==================================  =====  ============  ================
Start                                            End                                 Paths  Longest (um)  Worst slack (ps)
===============================================  ==================================  =====  ============  ================
u_datapath.u_fill_engine.u_staging.u_ram/rd_out  u_datapath.u_fill_engine.fill_data  167    186.5         355.9
u_datapath.u_fill_engine.stage_data              u_datapath.u_fill_engine.fill_data  39     171.4         384.5
===============================================  ==================================  =====  ============  ================

Other
-----

==========================================  ==========================================================  =====  ============  ================
Start                                       End                                                         Paths  Longest (um)  Worst slack (ps)
==========================================  ==========================================================  =====  ============  ================
u_control.u_mesh_evaluator.sequence_number  u_control.u_keyframe_store.g_store[0].u_sram.u_ram/addr_in  4      153.3         452.6
==========================================  ==========================================================  =====  ============  ================
