# One credit more than a link lane holds: the lane buffer's overflow check must fail the bench.
s/parameter LANE_CREDITS = 3 /parameter LANE_CREDITS = 4 /
