# The tree builder spends skew on timing unless a bound is given.
clock_tree_synthesis -max_skew $::env(CTS_MAX_SKEW)
