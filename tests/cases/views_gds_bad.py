# Standard cell with its layout taken away

master = "INVx1_ASAP7_75t_L"
layout.cell(master).clear_shapes()
print(f"gds check case: shapes of {master} removed")
