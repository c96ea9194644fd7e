dbbbb42e205b0fff3c1aebb5f8e80471142fb0fe11d6eb1137c805e13340789e  gowanda_rfc.gds
8766c86a37602c4989b75e99e9c21df8718b405e68b5496512ebeb0342d39821  gowanda_rfc.v
