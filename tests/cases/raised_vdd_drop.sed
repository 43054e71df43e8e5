# Raises the VDD drop of a sign-off report to 1.5%, above the block's
# share of either grade
/"name": "drop\/VDD"/,/"text"/ s/"text": "[0-9.]* %/"text": "1.50000 %/
