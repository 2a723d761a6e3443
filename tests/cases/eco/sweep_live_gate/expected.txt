swept gate _000002_ still drives u_rx_line.seen
