# A late derate of 20% on the sign-off session, as an extra corner's cell delays would give.
set_timing_derate -late 1.20 -cell_delay
