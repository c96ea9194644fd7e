a85bf22e9b85231ff8ec08cddab009f2e7e4cd7ac04820e1772a677d390f04c2  gowanda_rfc.gds
f53b2df616bb41c92cfdf225aa39795fa32084bae358d2915ca714c06790659d  gowanda_rfc.v
