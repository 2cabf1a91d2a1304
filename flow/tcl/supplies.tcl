# Supplies of the cells that placement and repair add

global_connect
