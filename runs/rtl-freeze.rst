RTL freeze
==========

The RTL is frozen as it stands after commit 221c9a4, the last commit that
changed a file under ``rtl/``. Both levels passed a whole sign-off run on it
(runs/signoff-first.rst), coverage is held in CI from here on, and the
tile's outline is 504.96 by 1,005.48 um (507,727 um2 of die).

From here an RTL change needs a reason from a report, a review or a failing
test, named in its commit message and in a run record.
