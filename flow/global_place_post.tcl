# ----------------------------------------------------------------------------
# global_place_post.tcl    Supply hookup, scan stitch and spares after placement
# ----------------------------------------------------------------------------

# Port and timing buffers added during global placement join no supply net
# until a later global_connect, so connect them before the database is written.
global_connect

# Scan chains in placement order
source flow/scan_stitch.tcl

# Spare cells, after the stitch so that none joins a chain
source flow/spare_cells.tcl
global_connect
