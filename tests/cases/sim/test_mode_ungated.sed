# The rail request no longer drops in test mode.
s/off_request_q & reset_n & ~test_mode;/off_request_q \& reset_n;/
