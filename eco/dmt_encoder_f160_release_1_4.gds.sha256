365d131c6bc928de7ade71f62e07e60323bd61889f4c0772986e423028c42d8b  dmt_encoder_f160 release 1.4 (run 62), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
