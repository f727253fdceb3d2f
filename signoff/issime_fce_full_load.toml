# The sign-off configuration with the power of the steady full-load window:
# pass 2 of the workload run, dWeight rows 1 to 2, the heavier of the two
# windows of the project's power check. Only its power and ir checks are run,
# for the IR drop at full load; the sign-off itself is signoff/issime_fce.toml.
include = "signoff/issime_fce.toml"

[power]
workload = "test=workload"
from_ns = 10039.5
to_ns = 13111.5
