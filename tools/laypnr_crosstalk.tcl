# Cubeb-TRK crosstalk in the routed repair

# Time with the crosstalk terms of the sign-off aim but none of its fitted
# terms, so that only switching neighbours are added to the sign-off's tables,
# and let the repair cure nets that neighbours throw
set_signoff_aim
set_signoff_parts -fitted_terms 0 -noise_cures 1
