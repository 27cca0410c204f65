# ---------------------------------------------------------------
# clock.tcl  rce_top clock trees
# ---------------------------------------------------------------

# Clock wires on M5, whose resistance per micron is well below the
# platform's clock estimate
set_wire_rc -clock -layer M5

# Trees
# core_clk reaches the four partitions, the strips and the memories, and
# axi_clk only the AXI slave and the bridge. The bridge has no synchronizer,
# so the axi_clk tree must match the insertion delay of core_clk.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
    -sink_clustering_enable -balance_levels
