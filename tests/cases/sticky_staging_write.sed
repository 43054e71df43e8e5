# Holds staging_write high after the first staging load, so that a later
# staging load meets a weight commit.
s/staging_write  <= write_enable & is_staging;/staging_write  <= staging_write | (write_enable \& is_staging);/
