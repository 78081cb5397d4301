2717e333009beea5dbb05da7b43f4159d88974acf73caf4459f1ab3b7524aeeb  dmt_encoder_f160 release 1.5 (run 65), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
