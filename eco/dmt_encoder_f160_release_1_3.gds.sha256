bdaae02c40dd03eb54da1e0b95f550a1af7841950238de7e22d33b9e751e267e  dmt_encoder_f160 release 1.3 (run 60), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
