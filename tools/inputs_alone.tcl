# Prelude of the hierarchy checks' timer runs

# Gate inputs that carry one signal (the chains' sign bits) are timed one at
# a time. The tile's Liberty views and sign-off's timer cannot see such
# inputs switch together, so flat timing must not either when it is
# compared with them.
set_joint_inputs 0
source $::env(CHECK_SCRIPT)
