# Cells added since the grid was built join the supply nets.
global_connect
