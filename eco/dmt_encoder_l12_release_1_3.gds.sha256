913fbb01f1a1044ed1af35983a48ba7dd0d846c2270b887006c1e94621a875f1  dmt_encoder_l12 release 1.3 (run 62), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
