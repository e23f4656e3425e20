# Flow settings with the south macro row upright, which turns port 0 towards the die edge
source flow/settings.tcl
dict set macro_rows south orientation R0
