/^set_output_delay .*\[get_ports {status_/d
