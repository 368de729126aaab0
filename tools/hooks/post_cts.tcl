# The SRAMs hang on the register tree after it was built, so laypnr evens the tree out again.
repair_clock_tree -max_skew $::env(CTS_MAX_SKEW)
