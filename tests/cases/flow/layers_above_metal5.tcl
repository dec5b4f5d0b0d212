dict set levels dmsc_part signal {Metal2 TopMetal1}
