# Cubeb-TRK crosstalk settings ended

# End the aim and its parts before the routed design is saved. The database
# keeps them, so the views and every later timing of the layout would otherwise
# count crosstalk, which the sign-off does not.
set_signoff_aim -off
set_signoff_parts -reset
