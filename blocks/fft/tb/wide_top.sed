# 17-bit default of the widened drop
s/parameter int WIDTH = 16/parameter int WIDTH = 17/
