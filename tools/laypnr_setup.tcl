# Cubeb-TRK place-and-route settings

# Turn off the router's repairs against crosstalk, which no limit asks for and
# which cost thousands of buffers at full size
set_signoff_parts -noise_cures 0
