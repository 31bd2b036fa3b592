# Place-and-route tool settings

# Leave crosstalk alone in repair, since no limit of the block asks for it
set_signoff_parts -noise_cures 0
