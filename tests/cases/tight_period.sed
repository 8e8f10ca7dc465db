s/^set period 1176$/set period 600/
