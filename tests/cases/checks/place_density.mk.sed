# =====================================================================
# place_density.mk.sed
# Flow settings with a placement density below the cells' share
# =====================================================================

s/^\(export PLACE_DENSITY *= *\).*/\10.30/
