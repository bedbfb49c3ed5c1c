s/^\(set_input_delay .*\) -max 490 \(\[get_ports {pt_in_data\* pt_in_ctrl\*}\]\)$/\1 -max 500 \2/
