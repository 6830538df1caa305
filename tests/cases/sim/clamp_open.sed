# Every clamp passes the slice outputs through.
s/assign data_out = data_in & {WIDTH{pass}};/assign data_out = data_in;/
