# bound the skew, which the tree builder otherwise spends on timing
set tree_options [list -max_skew [expr {$skew_limit - 20}]]
