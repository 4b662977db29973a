source constraints/harar_rot.func.sdc

# A register that the netlist no longer has
set_false_path -hold -to [get_pins u_framer.record_count_reg/D]
