5398377cab8a606c4e8dae4ecdf912415d946afca9bb78c62a38ca53c9a0db9e  gowanda_rfc.gds
61b6a6190d2c14554c1a2aa40a41ae11cd10e33a385ce07e5107cd695656d1f8  gowanda_rfc.v
