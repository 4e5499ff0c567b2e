# Settings that put the soft-bit outputs on the west edge, where the placed design does not have them.
set pin_groups [lreplace $pin_groups 10 10 west]
