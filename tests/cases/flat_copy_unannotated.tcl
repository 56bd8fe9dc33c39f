# Leaves partition copy 5 without its SPEF, so that its nets carry no parasitics.
dict unset partition_spefs u_partition_5
