s/-max [0-9]* \[get_ports {pq_flow\[\*\]}\]/-max 200 [get_ports {pq_flow[*]}]/
