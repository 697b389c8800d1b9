# Deliberate fault for the floorplan check: the read queue macro turned to
# R90 (DEF orientation W), which puts its M4 pins and supply bars upright.
/^ *- u_rq\.u_ram\.u_macro fakeram7_64x256 /s/) [A-Z]* ;$/) W ;/
