# Coverage exclusions and extra benches of the top

[[coverage.exclude]]
module = "dmsc_reset_sync"
text = ["assign sync_rst_n = test_mode ? rst_n : second_stage;"]
reason = "test_mode is a scan input, which a functional bench holds at 0, so only the synchronised arm can be reached"

[[coverage.exclude]]
module = "dmsc_part_bank"
text = ["if (!written) begin"]
reason = "newest_row is called only from the assertions on a coefficient read, and with written low it returns -1, which no read row matches, so reaching the arm fails the bench"
