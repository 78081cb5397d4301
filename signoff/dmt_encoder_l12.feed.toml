# feed points are written by make chip-feed PART=dmt_encoder_l12 from the final database
