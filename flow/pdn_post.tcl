# =============================================================================
# pdn_post.tcl : routing spaces opened again after the grid
# =============================================================================

foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
