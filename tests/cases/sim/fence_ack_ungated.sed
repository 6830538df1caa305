# The fence acknowledge no longer waits for the internal reset, so its
# register is seen before the reset reaches it.
s/^\(  assign fence_ack *= fence_ack_q\) & reset_n;/\1;/
