# release 1.1, a fail bit for each macro: the limits of release 1.0
include = "signoff/pmh.limits.toml"
