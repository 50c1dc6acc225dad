# Tile settings with the signal layers one too high
set signal_layers M2-M7
set grid_rows 4
set grid_columns 8
