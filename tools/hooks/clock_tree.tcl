# bound the skew, which the tree builder otherwise spends on timing, and aim the tree's slew
set tree_options [list -max_skew [expr {$skew_limit - 20}] -max_slew $clock_slew_aim]
