# Extra steps of the 150 GBd speed grade
# Read by flow/extra_steps.tcl at the layout stages' fixed points. None yet: the first run takes the released
# revisions' stages unchanged at the grade's period.
