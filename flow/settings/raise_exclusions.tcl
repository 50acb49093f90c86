# Threshold raise exclusions

# Cells that keep their threshold in the raise
# Each entry is a pair of an instance name pattern, spelled as in the
# database, and the reason why those cells stay as they are.
set raise_exclusions {}
