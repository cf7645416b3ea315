# CLOCK TREE
# laypnr's tree builder trades skew for data slack unless -max_skew bounds it.
set tree_tool_options {-max_skew 0.15}

# REPAIR
# laypnr's repairs also buffer nets against crosstalk, which no limit of
# this block asks for. Kept in the database, so it is set after each load.
proc tool_settings {} {
  set_signoff_parts -noise_cures 0
}
