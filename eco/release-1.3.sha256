5d4525b6ca8ffe2c3237fdb515ea734373fe29653ab2ecfbe0a60d13478dee3d  gowanda_rfc.gds
4213e5425aa6f85ac924504c82ac585b7c1a3cc77ec820b1851460ccbb8994d9  gowanda_rfc.v
