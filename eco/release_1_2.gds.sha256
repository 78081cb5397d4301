ae8df497d0f9f54c02ad0b1c51c67e7c1b1d39874b1861f3bcc8a1b4c4f21b80  6_final.gds
