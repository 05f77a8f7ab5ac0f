/^set_propagated_clock /d
