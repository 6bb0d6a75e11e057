# Tullow-MC reference model
