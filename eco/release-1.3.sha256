95a12053a74fbb6d7add691c653a040bd691d50a931266850c1ba4c1ae2044e0  gowanda_rfc.gds
c5abd36ac5e2c709fe630d553127f3e0ff2121a003cc1f69adfcd02248b48af8  gowanda_rfc.v
