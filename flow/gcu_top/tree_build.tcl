# CLOCK GATES
# A gate of the smallest size needs a buffer of its own to reach its
# registers, one more level on every branch. Every gate is sized up to
# drive its leaves, which also clocks it later, so that its enable keeps
# more of the period.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    replace_cell [$inst getName] ICGx4_ASAP7_75t_SL
  }
}

# TREES
# One tree for core_clk reaches the spine's registers, the spare flops and
# the eight slice clock pins, and a small one serves axi_clk. The builder
# balances each slice pin to the insertion delay that the slice's view
# states for it, and waits with the earlier tree where the two clocks meet,
# so that the paths between them need no hold cells. The slew bound is the
# slice's (doc/plan.rst). The skew bound keeps the builder from spending
# skew on data paths, which would move the port budgets.
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 25 \
  -max_slew 70
