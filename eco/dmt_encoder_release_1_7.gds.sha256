7ba07477a952b70073bfd75205200d4c63323cbdc25bd80f9541949e38cbf02a  dmt_encoder release 1.7 (run 65), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
