# Wire estimates that foretell the extraction. From the platform's layer
# values alone, global routes read some long nets of the top 50 ps better
# than the extracted layout did.
set_extraction_rules_file $rcx_rules
