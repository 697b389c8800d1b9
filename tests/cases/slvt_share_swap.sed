# Deliberate fault for the SLVT share check: every RVT cell swapped for its
# SLVT twin.
s/^\( *- [^ ]* [A-Za-z0-9]*\)_ASAP7_75t_R /\1_ASAP7_75t_SL /
