# One set more in the lane band than the database holds: the spare check must fail.
set spare_groups [lreplace $spare_groups 2 2 13]
