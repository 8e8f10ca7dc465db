# FLOORPLAN SETTINGS
# laypnr's own command that sets every routing layer's tracks on the grid of the rows and pins just made.
align_tracks
