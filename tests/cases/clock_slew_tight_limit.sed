# A clock-path transition limit of 20 ps, which the bank's tree does not meet: the clock-slew
# check must fail on it.
s/^set_max_transition 60 -clock_path/set_max_transition 20 -clock_path/
