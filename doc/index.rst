..
   ===========================================================================
   index.rst : paxton-sova documents
   ===========================================================================

#####################
paxton-sova documents
#####################

paxton-sova is a four-lane PAM4 soft-output Viterbi detector with on-line LLR
calibration, in ASAP7 at 1.125 GHz. Its documents are listed below.

.. toctree::
   :maxdepth: 1

   spec
   interface
   integration
   design_review
