# Port partition clock trees
# clk_core, clk_half and clk_quarter enter side by side in the middle of the north
# edge, and each gets its own tree of LVT buffers routed on M4 to M6.

set setup_margin 5
# Hold inside the partition reads 4 to 6 ps worse in flat timing than alone.
set hold_margin 12

clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40 \
  -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
