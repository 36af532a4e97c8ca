# hand-off views committed under views/ and the ones make views builds from the final layout,
# which sign-off holds equal; the entries come with the committed views of a release
