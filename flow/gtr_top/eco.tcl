# gtr_top ECO settings

# Vt recovery: RVT share to reach, slack that a swapped cell must have, and the floors that
# setup and hold keep at SS and FF
set rvt_target 0.33
set vt_candidate_slack_ps 60
set vt_setup_floor_ps 5
set vt_hold_floor_ps 5
set vt_batch_cells 800

# Timing ECO: sign-off read a path from det6_ready to a clock gate 2 ps short where the flow's
# own timing read +11.9 ps, so the round repairs setup to within 25 ps of the clock.
set eco_setup_margin_ps 25
