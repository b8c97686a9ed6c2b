# Setup repair takes out a buffer that stands alone behind an input port, and sign-off wants a buffer at
# every port that switches, so the layout tool keeps them.
set_opt_config -keep_port_buffers 1
