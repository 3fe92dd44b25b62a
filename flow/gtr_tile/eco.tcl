# gtr_tile ECO settings

# Vt recovery: RVT share to reach, slack that a swapped cell must have, and the floors that
# setup and hold keep at SS and FF (the hold floor includes the flat-timing margin)
set rvt_target 0.33
set vt_candidate_slack_ps 60
set vt_setup_floor_ps 5
set vt_hold_floor_ps 10
set vt_batch_cells 400

# Timing ECO: the tile closes in the base flow, so the round only runs the resizer's repair.
set eco_setup_margin_ps 0
