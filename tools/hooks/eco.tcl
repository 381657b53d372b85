# ------------------------------------------------------------------
# eco.tcl : laypnr options for the repairs on the routed layout
# ------------------------------------------------------------------

# laypnr's repairs also move cells along late paths and off sagging rails,
# and pad hold endpoints that meet their check narrowly (RSZ-9495). On a
# routed layout every such cell costs rerouted nets: on the routed base
# database the hold pass alone added 95 buffers at endpoints that all met
# hold. These options keep the change to the endpoints and pins that miss
# the stage's limits and margins.
set repair_options [list -skip_cell_moves]
set hold_options   [list -hold_missed_only]
