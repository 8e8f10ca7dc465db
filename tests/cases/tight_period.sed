s/^set period 1176$/set period 600/
s/^    set period 1000$/    set period 600/
