# Project cell restrictions

# Keep the largest drivers out
# Every output has a fanout limit of 8, which sg13g2_buf_8 (2.4 pF) already serves. The 16x cells add only
# input load on the stage before (16 fF and 41 fF).
export DONT_USE_CELLS += \
  sg13g2_buf_16 \
  sg13g2_inv_16

# Keep three-state drivers out
# Scan needs every net driven at all times, and a driver that floats during shift is an X source for test.
export DONT_USE_CELLS += \
  sg13g2_ebufn_2 \
  sg13g2_ebufn_4 \
  sg13g2_ebufn_8 \
  sg13g2_einvn_2 \
  sg13g2_einvn_4 \
  sg13g2_einvn_8
