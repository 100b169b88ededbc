# The spi_miso pin left out of the abstract.
# Expected: FAIL pin names
/^  PIN spi_miso$/,/^  END spi_miso$/d
