# Bad input for the clock-tree check: a slew limit of 50 ps, which the tree's clock pins exceed
# at every corner, so the check must fail on it.
set_max_transition 0.05 [current_design]
