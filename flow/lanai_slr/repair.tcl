# Top level timing repair settings
# Rows exist only in the strips and channels, so repair may fill them densely.

set setup_margin 5
set hold_margin 12
set repair_utilization 92
