# ==============================================================================
# global_connect.tcl : supply pins of cells added during placement
# ==============================================================================
# Port buffers and repair buffers arrive after the power grid, so their
# supply pins are joined to VDD and VSS again before the database is saved.
global_connect
