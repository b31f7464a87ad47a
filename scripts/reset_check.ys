proc
flatten
memory_collect
memory_map
opt_clean
