# Bad input: the reader sees a line four cycles after it arrives, so an idle line takes 9 cycles to its staging write.
s/^  assign query_arrived = arrived\[query_id\];/  logic [3:0][LB_ENTRIES-1:0] arrived_delay;\n  always_ff @(posedge clk) arrived_delay <= {arrived_delay[2:0], arrived};\n  assign query_arrived = arrived[query_id] \&\& arrived_delay[3][query_id];/
