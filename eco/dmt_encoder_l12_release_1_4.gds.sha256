77e20766072045027994fc5bec620aeb42c22ec790bbe035298fbe8a8cbc7b95  dmt_encoder_l12 release 1.4 (run 65), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
