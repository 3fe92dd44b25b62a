# gtr_top ECO settings

# Vt recovery: RVT share to reach, slack that a swapped cell must have, and the floors that
# setup and hold keep at SS and FF
set rvt_target 0.33
set vt_candidate_slack_ps 60
set vt_setup_floor_ps 5
set vt_hold_floor_ps 5
set vt_batch_cells 800
