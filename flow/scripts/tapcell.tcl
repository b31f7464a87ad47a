# The kit has no tap or end cap cells, so rows are only cut around the SRAMs.
# The halo clears the 2 um gaps between SRAMs and keeps a row free along each
# pin edge for access to the pins.
cut_rows -halo_width_x 2 -halo_width_y 4 -row_min_width 10
