# ROUTER SETTINGS
# The router's repairs cure nets against switching neighbours by default, which no limit of the project asks for.
# At the top, with nets over the partitions, that added about 20,000 buffers at global route and the route
# overflowed, so those cures are off.
set_signoff_parts -noise_cures 0
