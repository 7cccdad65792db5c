# Reference and throughput models of the deduplication unit
