# A fanout limit that the shared ties exceed: the tie check must fail.
set tie_share_fanout 4
