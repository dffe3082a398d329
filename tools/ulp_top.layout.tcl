# Router settings of the top

# Repairs leave out the buffers that the router adds against crosstalk. No limit of
# the project asks for them, and at the top they filled the channels.
set_signoff_parts -noise_cures 0
