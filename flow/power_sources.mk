# Sign-off feed points

# Centre of one VDD bump in um from the die's lower-left corner. The chip may
# land its bump array at any offset, so sign-off takes the one whose static
# drop is worst, as make drop-offsets finds it on the routed layout.
FEED_ORIGIN_X = 45
FEED_ORIGIN_Y = 45
