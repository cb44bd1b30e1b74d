"""Reference and throughput models of the shadow sampler."""
