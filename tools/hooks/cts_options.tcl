# The layout program's tree builder spends skew on timing unless it is bounded, so the bound of the
# level's settings is passed to it here.
set cts_options [list -max_skew $clock_skew_max]
