s/-max 3\.4 \[get_ports cor_\*\]$/-max 3.5 [get_ports cor_*]/
