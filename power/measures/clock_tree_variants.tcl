# Clock tree variants

# Each variant overrides some of the flow's clock tree settings
# Names: buffers, root, cluster_size, cluster_diameter, max_skew, and options
# for further options of the tree builder. A setting left out keeps the value
# of flow/settings.
set clock_tree_variants [dict create]

# Flow settings
dict set clock_tree_variants base {}

# Threshold of the clock cells
dict set clock_tree_variants lvt {
  buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
    BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  root BUFx24_ASAP7_75t_L
}
dict set clock_tree_variants rvt {
  buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
  root BUFx24_ASAP7_75t_R
}

# Sizes of the clock cells
dict set clock_tree_variants small {
  buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  root BUFx12f_ASAP7_75t_SL
}
dict set clock_tree_variants smallest {
  buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
  root BUFx12f_ASAP7_75t_SL
}

# Sink clusters
dict set clock_tree_variants cluster48 {
  cluster_size 48
  cluster_diameter 30
}
dict set clock_tree_variants cluster64 {
  cluster_size 64
  cluster_diameter 40
}

# Leaf slew
dict set clock_tree_variants slew60 {
  options {-max_slew 60}
}

# Combinations
dict set clock_tree_variants small_cluster48 {
  buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  root BUFx12f_ASAP7_75t_SL
  cluster_size 48
  cluster_diameter 30
}
dict set clock_tree_variants small_cluster64 {
  buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
  root BUFx12f_ASAP7_75t_SL
  cluster_size 64
  cluster_diameter 40
}

# Controls
# These trees differ from the base by a sink or a micron, so their spread
# shows how far the builder and the repair behind it move power on their own.
dict set clock_tree_variants cluster30 {
  cluster_size 30
}
dict set clock_tree_variants cluster31 {
  cluster_size 31
}
dict set clock_tree_variants cluster33 {
  cluster_size 33
}
dict set clock_tree_variants cluster34 {
  cluster_size 34
}
dict set clock_tree_variants diameter19 {
  cluster_diameter 19
}
dict set clock_tree_variants diameter21 {
  cluster_diameter 21
}
