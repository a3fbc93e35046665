[[coverage.exclude]]
module = "rt_arq_tx"
text = ["default: begin"]
reason = "step is an enumeration of seven codes, loaded only with those codes by the reset and by every arm, so the eighth code of its three bits never occurs"

[[coverage.exclude]]
module = "rt_fft_twiddle"
text = ["default: value = 15'd0;"]
reason = "the butterfly folds every twiddle step t into 0 to 128 before the table (128 - t, t - 128, t or 256 - t), so no index above 128 reaches it"

[[coverage.exclude]]
module = "rt_tone_tx"
text = ["default: state <= IDLE;"]
reason = "state is loaded only with its six codes IDLE to DRAIN by the reset and by every arm, so codes 6 and 7 of its three bits never occur"
