# Deliberate fault for the four-state check: the read-data valid register of
# the west port loses its reset.
/^ *rdata_valid *<= *1'b0;/d
