67b33ca656defec90b96c9e25d931ca6d21008814a217156e702d6ac53e10788  dmt_encoder release 1.6 (run 62), 6_final.gds of the flow variant eco, stream dates zeroed by scripts/gds_digest.py
