# EQUIVALENCE FROM RESET (eqcheck)
# The job of tools/eqcheck/job.yaml.in, proved from both resets held low for eight cycles instead of
# from any state; registers that no reset sets may power up as any value chosen after the reset.
EQUIV_RESET_JOB := tools/eqcheck/job_reset.yaml.in
