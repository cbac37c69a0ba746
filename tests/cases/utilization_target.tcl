# Channel target of 45%
dict set targets ssp_channel {0.45 0.01}
