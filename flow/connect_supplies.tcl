# Cells added by port buffering and repair get their supplies here
global_connect
