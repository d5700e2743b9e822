# a turn of the sweep covers the whole frame in place of 16 rows, so the scanner serves one word a pass
s/parameter int TURN_ROWS = 16$/parameter int TURN_ROWS = 256/
