# Output unit that requests a new word only while fewer than two are held:
# slower than the design plan's output figures (output-timing-negative).
s/wire fetch     = fetching \& (held != 3'd4);/wire fetch     = fetching \& (held < 3'd2);/
