# The request FIFO takes words while the port is closed
s/\.wr_valid (pkt_in_valid \& port_open)/.wr_valid (pkt_in_valid)/
